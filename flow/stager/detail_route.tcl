source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/closure_settings.tcl
source $::env(FLOW_DIR)/corners.tcl

detailed_route \
  -output_drc $::env(REPORT_DIR)/5_2_route_drc.rpt \
  -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer \
  -droute_time_limit $route_time_limit \
  -verbose 1

check_antennas -report_file $::env(REPORT_DIR)/5_2_antennas.rpt
global_connect

write_db $::env(OUT_DB)
