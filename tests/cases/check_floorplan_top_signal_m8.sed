# the first signal wire on M7 is moved up to M8, which carries supply alone
/^NETS /,/^END NETS/{
  0,/NEW M7 (/s/NEW M7 (/NEW M8 (/
}
