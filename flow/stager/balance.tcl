source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/closure_settings.tcl
source $::env(FLOW_DIR)/corners.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the tap net of a register: up its clock through the local tree to the net
# that a trunk buffer drives
proc tap_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match clock_trunk* [[$driver getInst] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# registers that judge each tap: the column stages on the column taps and the
# central block on its own; the west end and floating registers ride along
set judges [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {^u_column\[[0-9]+\]\.} $name] && [lindex [split $name .] 0] ni $centre_groups} {
    continue
  }
  if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] getName] eq $slice_master} {
    continue
  }
  set net [tap_net $inst]
  if {$net ne ""} {
    dict set judges [$inst getName] [$net getName]
  }
}
set taps [lsort -unique [dict values $judges]]
puts "[dict size $judges] registers judge [llength $taps] taps: $taps"

# The slices' registers sit behind their clock pins by the slice's own tree,
# which its timing views give as the clock pin's min and max clock tree path;
# midway between the two, at each corner's view, is where the slice's
# registers are taken to be. The first value of each table (the sharpest
# clock slew) is read.
proc view_insertion {lib pin} {
  set file [open $lib]
  set text [read $file]
  close $file
  set pin_pattern [string map [list PIN $pin] {pin\("?PIN"?\)\s*\{}]
  if {![regexp -indices $pin_pattern $text found]} {
    error "balance: no pin $pin in $lib"
  }
  set text [string range $text [lindex $found 1] end]
  set values {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set arc_pattern [string map [list TYPE $type] {timing_type\s*:\s*TYPE\s*;\s*cell_rise\s*\(\S+\)\s*\{\s*values\s*\(\s*"([-0-9.eE+]+)}]
    if {![regexp $arc_pattern $text -> value]} {
      error "balance: no $type arc at pin $pin in $lib"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}
set slice_insertion [dict create]
foreach corner {slow fast} files [list $::env(LIB_FILES) $::env(FAST_LIB_FILES)] {
  set views [lsearch -all -inline -glob $files "*/${slice_master}_*.lib"]
  if {[llength $views] != 1} {
    error "balance: expected one $slice_master view at the $corner corner, found $views"
  }
  dict set slice_insertion $corner [view_insertion [lindex $views 0] clk]
}
set slice_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $slice_master"] -filter "name == clk"]
puts "slice registers behind the slice clock pins, midway: [format "%.1f ps slow, %.1f ps fast" \
  [dict get $slice_insertion slow] [dict get $slice_insertion fast]]"

# The local trees differ in depth with their loads, the centre's tap
# carrying about 5,000 registers and the column taps under 300. Taps whose
# registers are reached early get buffers behind the tap, one a round, until
# every tap's mean latency lies within a buffer's delay of the latest tap's
# first figure. The target stays fixed, so that the taps do not leapfrog.
# Latencies are taken halfway between SS and FF, so that the corners part
# about evenly, in a session of their own after the tree, since the session
# that built it did not see the slices' clock pins on the trunk.
set trunk {}
foreach inst [$block getInsts] {
  if {[string match clock_trunk* [$inst getName]]} {
    lappend trunk [$inst getName]
  }
}
unset_dont_touch $trunk
set ends [dict create]
foreach tap $taps {
  dict set ends $tap $tap
}
for {set round 0} {$round < $balance_rounds} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  set sums [dict create]
  set arrivals [::clock_arrival::sinks clk]
  foreach corner {slow fast} {
    dict for {pin latency} [dict get $arrivals $corner] {
      set name [[[sta::sta_to_db_pin $pin] getInst] getName]
      if {[dict exists $judges $name]} {
        dict lappend sums [dict get $judges $name] [expr {$latency / 2}]
      }
    }
  }
  set means [dict create]
  foreach tap $taps {
    set values [dict get $sums $tap]
    dict set means $tap [expr {2 * [tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  # the slices' registers: clock pin arrival, midway between early and late,
  # plus the views' insertion
  set slice_values {}
  foreach corner {slow fast} {
    foreach pin $slice_clock_pins {
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
      set at [string first "(clk ^) r " $text]
      if {$at >= 0 && [scan [string range $text [expr {$at + 10}] end] %f:%f early late] == 2} {
        lappend slice_values [expr {($early + $late) / 2 + [dict get $slice_insertion $corner]}]
      }
    }
  }
  if {[llength $slice_values] != 2 * $slice_count} {
    error "balance: [llength $slice_values] slice clock arrivals at two corners, expected [expr {2 * $slice_count}]"
  }
  set slice_mean [expr {[tcl::mathop::+ {*}$slice_values] / [llength $slice_values]}]
  # The target stays that of the first round: the latest tap, or the slices'
  # registers where they come later, so that the top's registers meet the
  # slices' on one clock edge.
  if {$round == 0} {
    set latest [tcl::mathfunc::max $slice_mean {*}[dict values $means]]
  }
  puts "round $round: [join [lmap tap $taps {format "%s %.1f" $tap [dict get $means $tap]}] {, }] ps, slice registers [format %.1f $slice_mean] ps, target [format %.1f $latest] ps"

  set added 0
  foreach tap $taps {
    if {$latest - [dict get $means $tap] < $balance_step} {
      continue
    }
    set net [$block findNet [dict get $ends $tap]]
    set box [[[$net getFirstOutput] getInst] getBBox]
    regsub -all {[^A-Za-z0-9_]} clock_balance_${tap}_$round _ name
    set buffer [insert_buffer -net [$net getName] -buffer_cell $balance_buffer \
      -location [list [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name $name -net_name $name]
    if {[catch {get_full_name $buffer} name]} {
      set name [$buffer getName]
    }
    dict set ends $tap [[[[$block findInst $name] findITerm Y] getNet] getName]
    incr added
  }
  if {$added == 0} {
    break
  }
}

set_dont_touch $trunk

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1

write_db $::env(OUT_DB)
