set_thread_count $::env(THREADS)

# The design is linked from Liberty alone, so the block's netlist stands in
# for its abstract and every copy of it is timed through its own gates.
foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(DESIGN_TOP)

# parasitics, each block copy under its instance
read_spef $::env(TOP_SPEF)
set blocks {}
if {[info exists ::env(BLOCK_MASTER)] && $::env(BLOCK_MASTER) ne ""} {
  set blocks [get_cells -filter "ref_name == $::env(BLOCK_MASTER)" *]
  if {[llength $blocks] == 0} {
    error "no instance of $::env(BLOCK_MASTER) in $::env(DESIGN_TOP)"
  }
  foreach block $blocks {
    read_spef -path [get_full_name $block] $::env(BLOCK_SPEF)
  }
}

# constraints of the mode, with the tree built
set ::clock_tree_built 1
set sdc_files [list $::env(SDC_FILE)]
if {[info exists ::env(EXTRA_SDC_FILE)] && $::env(EXTRA_SDC_FILE) ne ""} {
  lappend sdc_files $::env(EXTRA_SDC_FILE)
}
foreach sdc $sdc_files {
  with_output_to_variable sdc_messages {
    read_sdc $sdc
  }
  puts -nonewline $sdc_messages
  if {[regexp {not found|does nothing} $sdc_messages]} {
    error "read_sdc: $sdc names objects that do not exist"
  }
}
set_propagated_clock [all_clocks]

proc names {objects} {
  return [lmap object $objects {get_full_name $object}]
}

# the least slack over the path groups
proc worst {args} {
  with_output_to_variable text {
    report_checks {*}$args -format slack_only -digits 2
  }
  set slacks {}
  foreach line [split $text \n] {
    if {[llength $line] >= 2 && [string is double -strict [lindex $line end]]} {
      lappend slacks [lindex $line end]
    }
  }
  if {[llength $slacks] == 0} {
    error "no slack in the report of report_checks $args: $text"
  }
  return [tcl::mathfunc::min {*}$slacks]
}

proc violators {side} {
  with_output_to_variable text {
    report_checks -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0 -format end -digits 2
  }
  return [regexp -all {\(VIOLATED\)} $text]
}

set report [open $::env(OUT_REPORT) w]
puts $report "design $::env(DESIGN_TOP), mode $::env(MODE), corner $::env(CORNER)"
puts $report "netlists $::env(NETLISTS)"
puts $report "parasitics $::env(TOP_SPEF)[if {[llength $blocks]} {string cat ", $::env(BLOCK_SPEF) under [llength $blocks] instances"}]"
puts $report "constraints $sdc_files"

# drivers without parasitics; those that load nothing need none
with_output_to_variable text {
  report_parasitic_annotation -report_unannotated
}
set loaded {}
set idle 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    lappend loaded $name
    continue
  }
  set loads 0
  foreach load [get_fanout -from $pin -pin_levels 1] {
    if {[get_property $load is_port] || [get_cells -of_objects $load] ne [get_cells -of_objects $pin]} {
      incr loads
    }
  }
  if {$loads == 0} {
    incr idle
  } else {
    lappend loaded $name
  }
}
puts $report "figure unannotated_loaded_drivers [llength $loaded]"
puts $report "note $idle unannotated drivers have no load"
foreach name [lrange $loaded 0 19] {
  puts $report "unannotated $name"
}

# slack over the whole design
puts $report "figure setup_ps [worst -path_delay max]"
puts $report "figure setup_violations [violators max]"
puts $report "figure hold_ps [worst -path_delay min]"
puts $report "figure hold_violations [violators min]"

# paths between registers alone, which no port budget moves
set registers [all_registers -edge_triggered]
puts $report "figure register_setup_ps [worst -path_delay max -from $registers -to $registers]"
puts $report "figure register_hold_ps [worst -path_delay min -from $registers -to $registers]"

# paths that start and end inside one copy of the block
foreach block $blocks {
  set prefix "[get_full_name $block]/"
  set inside {}
  foreach register $registers {
    if {[string first $prefix [get_full_name $register]] == 0} {
      lappend inside $register
    }
  }
  set name [get_full_name $block]
  puts $report "figure inside_setup_ps $name [worst -path_delay max -from $inside -to $inside]"
  puts $report "figure inside_hold_ps $name [worst -path_delay min -from $inside -to $inside]"
}

with_output_to_variable text {
  report_tns -digits 2
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 2
  report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 2
  report_checks -path_delay max -from $registers -to $registers -fields {slew cap fanout} -digits 2
  report_checks -path_delay min -from $registers -to $registers -fields {slew cap fanout} -digits 2
}
puts $report $text
close $report

# clock arrival at every register and macro clock pin, with the registers
# that stand on port paths of the design and on paths across a block's pins
proc live {pins} {
  set found {}
  foreach pin $pins {
    if {[llength [get_property $pin clocks]] == 0 && [llength [get_property $pin clock_domains]] > 0} {
      lappend found $pin
    }
  }
  return $found
}

proc mark {flags name pins} {
  upvar $flags marks
  foreach pin $pins {
    if {![get_property $pin is_port]} {
      dict lappend marks [get_full_name [get_cells -of_objects $pin]] $name
    }
  }
}

set marks [dict create]
set inputs [live [all_inputs]]
set outputs [live [all_outputs]]
mark marks port [get_fanout -from $inputs -endpoints_only -flat]
mark marks port [get_fanin -to $outputs -startpoints_only -flat]
foreach block $blocks {
  set inputs [live [get_pins -of_objects $block -filter "direction == input"]]
  set outputs [live [get_pins -of_objects $block -filter "direction == output"]]
  set crossing [concat \
    [get_fanin -to $inputs -startpoints_only -flat] \
    [get_fanout -from $inputs -endpoints_only -flat] \
    [get_fanin -to $outputs -startpoints_only -flat] \
    [get_fanout -from $outputs -endpoints_only -flat]]
  mark marks boundary $crossing
}

set arrivals [open $::env(OUT_ARRIVALS) w]
puts $arrivals [join [list design $::env(DESIGN_TOP)] \t]
foreach clock [all_clocks] {
  puts $arrivals [join [list clock [get_full_name $clock] [get_property $clock period]] \t]
}
foreach block $blocks {
  foreach pin [get_pins -of_objects $block] {
    if {[llength [get_property $pin clocks]]} {
      puts $arrivals [join [list block_pin [get_full_name $pin] [names [get_property $pin clocks]] \
        [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]] \t]
    }
  }
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  set level ""
  foreach block $blocks {
    if {[string first "[get_full_name $block]/" $name] == 0} {
      set level [get_full_name $block]
    }
  }
  set flags [lsort -unique [expr {[dict exists $marks $name] ? [dict get $marks $name] : {}}]]
  puts $arrivals [join [list sink [get_full_name $pin] [names [get_property $pin clocks]] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
    [get_property $cell ref_name] $level [join $flags ,]] \t]
}
close $arrivals
