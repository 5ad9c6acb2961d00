# outline
set slice_master stager_slice
set slice_count 8
set channel_width 10.0
set centre_gap 10.0
set end_margin 0.864
set south_margin 3.0
set strip_height 40.0
set slice_step_grid 0.432
set slice_y_grid 0.064
set row_height 0.27

# routing
set min_routing_layer M2
set max_routing_layer M7
set result_bus_layer M6
set result_band_height 25.2

# pins
set pin_layer M5
set pin_width 0.024
set pin_depth 0.384
set header_pin_pitch 0.288
set west_pin_layers {M4 M6}

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# scan: chains 48 to 52 on clk, 53 on reg_clk
set scan_enable_port scan_en
set scan_input_ports {scan_in[*]}
set core_scan_chains {48 49 50 51 52}
set ring_scan_chain 53
set ring_clock_port reg_clk
set scan_chain_limit 1600
set synchronizer_first_stage {*sync.stage1*}

# placement regions
set column_band 4.0
set region_fill 0.45
set centre_groups {u_control u_credit u_ingress u_core_reset_sync}
set west_groups {u_ring_node u_registers}
set free_registers {u_column*.commit_count* u_column*.skid_half* u_registers.issue_enable*}

# power grid: M7 pairs with the least spacing, one astride each slice's
# centre line; M8 and M9 of the widest straps that the rules allow (2 um),
# M9 at a ninth of the bump pitch, so that bump columns of VSS and VDD, half
# a bump pitch apart, each stand on a strap of their net, and as wide as the
# spacing rule for wide metal (1 um) then leaves
set m7_strap_width 0.544
set m7_strap_spacing 0.072
set m7_strap_pitch 10.8
set m8_strap_width 2.0
set m8_strap_spacing 1.0
set m8_strap_pitch 6.0
set bump_pitch 50.0
set m9_strap_pitch [expr {$bump_pitch / 9}]
set m9_strap_width 1.776

# placement
set place_density 0.45
