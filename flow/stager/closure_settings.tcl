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
set balance_rounds 16

# repair after the tree, at the slow and fast corners
set slew_margin 35
set setup_margin 10
set hold_margin 5
set hold_buffer_percent 10
set shift_hold_margin 10
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Hold repair may take the kit's hold buffers, which give several times the
# delay of a BUFx2 for less area; every ring data input needs about 50 ps at
# FF, which cost over 6,000 BUFx2 and BUFx4. The other repairs keep them barred.
proc repair_hold {margin args} {
  global hold_cells hold_buffer_percent
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin $margin -max_buffer_percent $hold_buffer_percent {*}$args
  set_dont_use $hold_cells
}

# Slew repair. The functional constraints hold scan_en and the scan inputs
# by case analysis, which hides their transitions from the repair: the
# router's timer gives a constant net no slew at its driver, while sign-off
# times those nets in full (a scan input net read 233 ps there, 102 here). The
# case analysis is lifted while the repair runs, and put back after.
proc repair_slew {margin} {
  global scan_enable_port scan_input_ports
  set held [get_ports [list $scan_enable_port {*}$scan_input_ports]]
  unset_case_analysis $held
  repair_design -slew_margin $margin -case_ports
  set_case_analysis 0 $held
}

# routed layout: clock centring, hold cell recovery, Vt recovery
set clock_eco_steps 6
set hold_recovery_floor 20
set vt_recovery_slack 60
set vt_recovery_floor 15
set vt_recovery_rounds 10

# routing
set route_time_limit 2400

# finish
# Decap cells fill the wide gaps, from the widest down, and the fillers the
# rest. The top's strip is mostly free rows: with the fillers alone it took
# 1.29 million fill instances, and its routed database grew from 140 to
# 441 MB; with the decaps first it takes 166,600 and 179 MB. The sign-off
# sizes its timing sessions by the database.
set fill_cells {
  DECAPx10_ASAP7_75t_L DECAPx10_ASAP7_75t_SL DECAPx6_ASAP7_75t_L DECAPx6_ASAP7_75t_SL
  DECAPx4_ASAP7_75t_L DECAPx4_ASAP7_75t_SL DECAPx2_ASAP7_75t_L DECAPx2_ASAP7_75t_SL
  DECAPx1_ASAP7_75t_L DECAPx1_ASAP7_75t_SL
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
