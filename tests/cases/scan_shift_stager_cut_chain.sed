/ \\u_credit\.pending\[3\]\$_[A-Z0-9_]* /,/;/s/\.SI([^)]*)/.SI(1'b0)/
