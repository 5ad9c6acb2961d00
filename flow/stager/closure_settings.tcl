# clock tree: a balanced trunk along the strip, one tap a slice column
set clock_layer M5
set min_clock_layer M4
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_repeat 100.0
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 25
set clock_cluster_size 24
set clock_cluster_diameter 30
set balance_buffer BUFx8_ASAP7_75t_L
set balance_step 12.0
set balance_rounds 12

# repair after the tree, at the slow and fast corners
set slew_margin 20
set setup_margin 10
set hold_margin 5
set hold_buffer_percent 10
set shift_hold_margin 10

# routing
set route_time_limit 2400

# finish
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
