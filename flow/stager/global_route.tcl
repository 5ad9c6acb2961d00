source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/closure_settings.tcl
source $::env(FLOW_DIR)/corners.tcl

# The first route leaves a few gcell edges of the centre a track short,
# which the repair's cell moves and the incremental route below take up.
global_route -congestion_report_file $::env(REPORT_DIR)/5_1_congestion.rpt -verbose -allow_congestion
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair on the global routes, then route the changed nets again
global_route -start_incremental
repair_slew $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators
report_design_area

write_db $::env(OUT_DB)
