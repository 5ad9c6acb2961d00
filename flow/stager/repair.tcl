source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/closure_settings.tcl
source $::env(FLOW_DIR)/corners.tcl

estimate_parasitics -placement

repair_slew $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area

write_db $::env(OUT_DB)
