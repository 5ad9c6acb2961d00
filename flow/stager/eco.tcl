source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/closure_settings.tcl
source $::env(FLOW_DIR)/corners.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# timing from the routed wires
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the layout as routed, to find what the edits touch
proc snapshot {} {
  global block
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    set master [$inst getMaster]
    dict set cells [$inst getName] [list [$master getWidth] [$inst getLocation] $nets [$master getName]]
  }
  return $cells
}

global_route -start_incremental
set before [snapshot]

# Clock centring. The taps are balanced on placement estimates, which price
# the wide trunk wires higher than extraction does, so after routing the
# column registers come early against the central block, which holds most
# registers and so sets the mean that the port budgets count from. Pads
# come off the end of the central tap's chain, or go on, one at a time,
# while the worst distance of a column register from the mean at SS or FF
# still shrinks.
proc column_distance {} {
  set arrivals [::clock_arrival::sinks clk]
  set worst 0.0
  set report {}
  set bounds {}
  foreach corner {slow fast} {
    set all [dict values [dict get $arrivals $corner]]
    set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set low 1e9
    set high -1e9
    dict for {pin latency} [dict get $arrivals $corner] {
      set name [[[sta::sta_to_db_pin $pin] getInst] getName]
      if {[regexp {^u_column\\?\[} $name]} {
        set low [expr {min($low, $latency - $mean)}]
        set high [expr {max($high, $latency - $mean)}]
      }
    }
    set worst [expr {max($worst, abs($low), abs($high))}]
    lappend report [format "%s %+.1f to %+.1f" $corner $low $high]
    lappend bounds $low $high
    set side($corner) [expr {($low + $high) / 2}]
  }
  return [list $worst [expr {$side(slow) + $side(fast)}] [join $report ", "] $bounds]
}

# the central tap's pads in the order of the chain, from the tap buffer on
proc centre_pads {} {
  global block
  set pads {}
  set net [[[$block findInst clock_trunk_centre] findITerm Y] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[string match clock_balance_clock_trunk_centre_clk* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $pads
    }
    lappend pads $next
    set net [[$next findITerm Y] getNet]
  }
}

proc remove_pad {} {
  set pad [lindex [centre_pads] end]
  set input [[$pad findITerm A] getNet]
  set output [[$pad findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $pad} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $output
  return [list [$input getName]]
}

proc add_pad {} {
  global dbu balance_buffer block
  set last [lindex [centre_pads] end]
  set net [[$last findITerm Y] getNet]
  set box [$last getBBox]
  set count 0
  while {[$block findInst clock_balance_clock_trunk_centre_clk_eco$count] ne "NULL"} {
    incr count
  }
  set name clock_balance_clock_trunk_centre_clk_eco$count
  insert_buffer -net [$net getName] -buffer_cell $balance_buffer \
    -location [list [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
    -buffer_name $name -net_name $name
  return [list [$net getName] $name]
}

# One step shows what a pad moves at each corner, and the count that leaves
# the smallest worst distance follows from it.
set clock_nets {}
lassign [column_distance] worst lean text bounds
puts [format "clock: column registers from the mean %s, worst %.1f ps" $text $worst]
set direction [expr {$lean < 0 ? "remove" : "add"}]
lappend clock_nets {*}[${direction}_pad]
lassign [column_distance] next_worst next_lean next_text next_bounds
puts [format "clock: one pad %s, column registers %s, worst %.1f ps" ${direction}d $next_text $next_worst]
set best 0
set best_worst $worst
for {set count 1} {$count <= $clock_eco_steps} {incr count} {
  set predicted 0.0
  foreach start $bounds moved $next_bounds {
    set predicted [expr {max($predicted, abs($start + $count * ($moved - $start)))}]
  }
  if {$predicted < $best_worst} {
    set best $count
    set best_worst $predicted
  }
}
if {$best == 0} {
  lappend clock_nets {*}[[expr {$direction eq "remove" ? "add" : "remove"}]_pad]
} else {
  for {set count 1} {$count < $best} {incr count} {
    lappend clock_nets {*}[${direction}_pad]
  }
}
lassign [column_distance] worst lean text bounds
puts [format "clock: %d pads %s, column registers %s, worst %.1f ps" $best ${direction}d $text $worst]

# a pad moves the registers less than the first step showed once the chain
# is short, so the last count is checked against one step back
if {$best > 1} {
  set back [expr {$direction eq "remove" ? "add" : "remove"}]
  set nets [${back}_pad]
  lassign [column_distance] back_worst back_lean back_text
  if {$back_worst < $worst} {
    lappend clock_nets {*}$nets
    puts [format "clock: one pad %sed back, column registers %s, worst %.1f ps" [string trimright $back e] $back_text $back_worst]
  } else {
    lappend clock_nets {*}[${direction}_pad]
  }
}

# Hold cell recovery. The hold repair after the tree ran before the clock
# centring above, which moves the registers' mean arrival, and the port
# budgets with it, by tens of ps, so most of its hold cells now stand on
# paths with far more hold slack than they give. A hold cell comes out where
# the worst hold slack through it, less its own delay, stays above the
# recovery floor at both corners. Cells that feed a scan input, or a pin
# that this mode does not time, stay, because the shift mode is not loaded
# here.
proc recover_hold_cell {cell floor} {
  global block
  set inst [sta::sta_to_db_inst $cell]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {[llength [$output getBTerms]] > 0} {
    return 0
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} {
      return 0
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  set worst 1e9
  foreach iterm $loads {
    set slack [get_property [sta::db_to_sta_pin $iterm] slack_min]
    if {$slack eq "" || $slack > 1e6} {
      set worst -1e9
    } elseif {$slack < $worst} {
      set worst $slack
    }
  }
  if {$worst < $floor} {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    return 0
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  return 1
}
set recovered 0
set tried 0
foreach cell [get_cells -quiet hold*] {
  incr tried
  incr recovered [recover_hold_cell $cell $hold_recovery_floor]
}
puts "hold recovery: $recovered of $tried hold cells taken out"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# slew, setup and hold on the extracted wires
repair_slew $slew_margin
repair_timing -setup -setup_margin $setup_margin
# Ends that meet the margin get no padding here: the repair would else pad
# some 600 of them, which meet hold by 10 ps or more after the recovery.
repair_hold $hold_margin -hold_missed_only

# Vt recovery: SLVT cells with setup slack to spare go back to LVT, which
# has the same footprint, so their wires stay. Swaps on paths that then fall
# under the floor are undone.
set swapped [dict create]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_SL $master]} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set lvt [[ord::get_db] findMaster [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]]
  if {[$inst isDoNotTouch] || $lvt eq "NULL"} {
    continue
  }
  set slack 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set value [get_property $pin slack_max]
    if {$value ne "" && $value < $slack} {
      set slack $value
    }
  }
  if {$slack > $vt_recovery_slack} {
    dict set swapped [$inst getName] [$inst getMaster]
    $inst swapMaster $lvt
  }
}
puts "vt recovery: [dict size $swapped] SLVT cells to LVT"
for {set round 0} {$round < $vt_recovery_rounds} {incr round} {
  set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max $vt_recovery_floor]
  if {[llength $paths] == 0} {
    break
  }
  set undone 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set inst [[sta::sta_to_db_pin [get_property $point pin]] getInst]
      if {$inst ne "NULL" && [dict exists $swapped [$inst getName]]} {
        $inst swapMaster [dict get $swapped [$inst getName]]
        dict unset swapped [$inst getName]
        incr undone
      }
    }
  }
  puts "vt recovery: round $round put back $undone cells on [llength $paths] paths under $vt_recovery_floor ps"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# new and moved cells onto the rows; the rest stay where they were routed
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins came, went, moved or changed size lose their wires, and so
# do the nets that detailed routing left with violations
set after [snapshot]
set touched [dict create]
foreach name $clock_nets {
  dict set touched $name 1
}
dict for {name cell} $before {
  if {![dict exists $after $name]} {
    foreach net [lindex $cell 2] {
      dict set touched $net 1
    }
    continue
  }
  set now [dict get $after $name]
  if {[lindex $now 0] != [lindex $cell 0] || [lindex $now 1] ne [lindex $cell 1] || [lindex $now 2] ne [lindex $cell 2]} {
    foreach net [concat [lindex $cell 2] [lindex $now 2]] {
      dict set touched $net 1
    }
  }
}
dict for {name cell} $after {
  if {![dict exists $before $name]} {
    foreach net [lindex $cell 2] {
      dict set touched $net 1
    }
  }
}
set violations 0
if {[file exists $::env(REPORT_DIR)/5_2_route_drc.rpt]} {
  set file [open $::env(REPORT_DIR)/5_2_route_drc.rpt]
  foreach name [regexp -all -inline {net:(\S+)} [read $file]] {
    if {![string match net:* $name] && $name ni {VDD VSS}} {
      dict set touched $name 1
      incr violations
    }
  }
  close $file
}
set rerouted 0
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again, [dict size $touched] touched, $violations named in the router's violations"

global_route -end_incremental
proc route_violations {{seed 0}} {
  global min_routing_layer max_routing_layer route_time_limit
  detailed_route \
    -output_drc $::env(REPORT_DIR)/5_3_eco_drc.rpt \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -droute_time_limit $route_time_limit \
    -or_seed $seed \
    -verbose 1
  set file [open $::env(REPORT_DIR)/5_3_eco_drc.rpt]
  set count [regexp -all -line {^violation type} [read $file]]
  close $file
  return $count
}
set violations [route_violations]
puts "eco: $violations violations after routing the touched nets"

# Where the new wires cannot find room among the old ones, every signal net
# is routed again on its global route, with another seed of the router's
# choices for as long as faults are left.
proc route_again {seed} {
  global block
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set violations [route_violations $seed]
  puts "eco: $violations violations after routing every net again with seed $seed"
  return $violations
}
set reroute_seeds 8
set best_seed ""
set best $violations
for {set seed 0} {$violations > 0 && $seed < $reroute_seeds} {incr seed} {
  set violations [route_again $seed]
  if {$violations < $best} {
    set best $violations
    set best_seed $seed
  }
}
if {$violations > $best} {
  set violations [route_again $best_seed]
}
check_antennas -report_file $::env(REPORT_DIR)/5_3_antennas.rpt
global_connect

write_db $::env(OUT_DB)
