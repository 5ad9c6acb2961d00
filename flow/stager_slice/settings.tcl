# floorplan
set core_utilization 0.52
set aspect_ratio 1.2
set core_margin 1.08
set sram_master fakeram_256x64
set sram_channel 8.0
set sram_pair_gap 2.16
set sram_row_gap 4.32
set north_band 25.0
set south_band 35.0
set macro_halo 1.08

# routing
set min_routing_layer M2
set max_routing_layer M6
set result_bus_layer M6
set result_band_height 25.2
set result_track_share 0.3334

# pins
set pin_layer M5
set pin_width 0.024
set pin_depth 0.432
set pin_pitch 0.192

# taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 2.7
set m5_strap_offset 0.3
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 0.513
# supply vias onto the SRAMs' M4 pins stay this far (x) from any SRAM signal
# pin within this reach (y): the M4 end-to-end spacing is 40 nm, and the
# router's wire on a signal pin starts at the pin's inner edge
set sram_pin_layer M4
set sram_signal_clearance 0.1
set sram_track_reach 0.024

# placement
set place_density 0.55

# scan
set scan_chains 6
set scan_chain_limit 1600
set scan_enable_port scan_en
