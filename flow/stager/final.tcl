source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/closure_settings.tcl
source $::env(FLOW_DIR)/corners.tcl

write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)

extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(OUT_DB)].spef

# figures of the routed top at both corners
proc worst {side corner} {
  with_output_to_variable text {
    report_checks -path_delay $side -scenes $corner -format slack_only -digits 1
  }
  set slacks [regexp -all -inline -line {^\S.*\s(-?[0-9.]+)$} $text]
  set worst ""
  foreach {line slack} $slacks {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no slack for $side at $corner"
  }
  return $worst
}
set report [open $::env(REPORT_DIR)/6_2_final.rpt w]
puts $report [format "setup slow %s, hold slow %s, hold fast %s" [worst max slow] [worst min slow] [worst min fast]]
with_output_to_variable text {
  report_tns -digits 1
  report_clock_latency -digits 1
  report_clock_skew -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
  report_checks -path_delay min -group_path_count 5 -digits 1
}
puts $report $text
close $report

write_db $::env(OUT_DB)
