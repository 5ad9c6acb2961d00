source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/closure_settings.tcl
set_thread_count $::env(THREADS)

read_db $::env(IN_DB)

# the abstract, and a copy with every shape as drawn, from which the top
# redraws the pin edges
if {$::env(VIEW) eq "lef"} {
  write_abstract_lef $::env(OUT_VIEW)
  write_abstract_lef -bloat_factor 0 [file rootname $::env(OUT_VIEW)]_exact.lef
  exit
}

# one corner a session, so that every arc of the view is that corner's
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_clock_latency -digits 1

write_timing_model -library_name $::env(DESIGN_TOP)_$::env(VIEW) -cell_name $::env(DESIGN_TOP) $::env(OUT_VIEW)
