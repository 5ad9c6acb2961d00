# sizing aims under the 100 ps limit by this share, for the wires that the
# touched nets get again
set eco_slew_margin 5
set eco_sizing_rounds 4

# hold after the doubled uncertainty, with 2 ps in hand for the wires of the
# touched nets
set eco_hold_margin 2
set eco_hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set eco_buffer_percent 3

# Setup stays met at SS. Where the buffers cost setup, it is taken back to
# this margin by sizing; sign-off read the base top's setup 8 ps under the
# router's timer.
set eco_setup_margin 20

# passes of mending and routing the touched nets
set eco_passes 4
