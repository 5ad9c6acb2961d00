source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/closure_settings.tcl

# Hold in the shift mode, which the functional constraints hide: there the
# scan inputs are held by case analysis and scan_en is low. The slices' scan
# inputs run from their ports straight into the slices, whose first flops
# want more hold than a port with no input delay gives.
set ::env(SDC_FILE) $::env(SHIFT_SDC_FILE)
source $::env(FLOW_DIR)/corners.tcl

estimate_parasitics -placement
report_worst_slack -min -digits 1
repair_hold $shift_hold_margin

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $::env(OUT_DB)
