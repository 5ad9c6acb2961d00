source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/closure_settings.tcl
source $::env(FLOW_DIR)/corners.tcl

estimate_parasitics -placement

# scan_en is a constant in both modes, which hides the transition of its
# tree from the repair, so the case analysis is lifted while it runs
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin -case_ports
set_case_analysis 0 [get_ports $scan_enable_port]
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
