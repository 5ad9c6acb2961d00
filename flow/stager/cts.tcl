source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/closure_settings.tcl
set ::clock_tree_built 0
source $::env(FLOW_DIR)/corners.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]
set core [$block getCoreArea]
set core_top [expr {double([$core yMax]) / $dbu}]

# tap of each slice column at the slice's centre
set taps {}
set spans {}
set strip_bottom 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    regexp {\[([0-9]+)\\?\]} [$inst getName] -> index
    set box [$inst getBBox]
    dict set taps $index [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    dict set spans $index [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    set strip_bottom [expr {max($strip_bottom, double([$box yMax]) / $dbu)}]
  }
}
set taps [lmap index [lsort -integer [dict keys $taps]] {dict get $taps $index}]
set gap_left [lindex [dict get $spans [expr {[llength $taps] / 2 - 1}]] 1]
set gap_right [lindex [dict get $spans [expr {[llength $taps] / 2}]] 0]
set trunk_y [expr {($strip_bottom + $column_band + $core_top) / 2}]

# sinks of clk: every register and slice clock pin, each going to the
# nearest tap
set clock_net [$block findNet clk]
set sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
    continue
  }
  if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    error "clk already has a buffer, [$inst getName]"
  }
  lappend sinks $iterm
}

# trunk buffers stand on the row grid at their point of the tree
set trunk_master [$db findMaster $trunk_buffer]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set trunk_insts {}
proc trunk_buffer {name x input} {
  global block dbu trunk_master trunk_y site_width row_height trunk_insts
  set inst [odb::dbInst_create $block $trunk_master $name]
  set x [expr {int(round($x * $dbu / $site_width)) * $site_width}]
  set y [expr {int(round($trunk_y * $dbu / $row_height)) * $row_height}]
  $inst setLocation [expr {$x - [$trunk_master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend trunk_insts $inst
  return $output
}

# A branch of the trunk runs from its node to the mean of its taps, with
# repeaters no further apart than the trunk's repeat distance. Both halves of
# every node span the same length, so all taps sit at the same depth.
proc branch {name x input taps} {
  global trunk_repeat
  if {[llength $taps] == 1} {
    return [list [trunk_buffer ${name} $x $input]]
  }
  set node [trunk_buffer $name $x $input]
  set half [expr {[llength $taps] / 2}]
  set nets {}
  foreach side {west east} group [list [lrange $taps 0 [expr {$half - 1}]] [lrange $taps $half end]] {
    set target [expr {[tcl::mathop::+ {*}$group] / [llength $group]}]
    set steps [expr {int(ceil(abs($target - $x) / $trunk_repeat))}]
    set net $node
    for {set step 1} {$step < $steps} {incr step} {
      set net [trunk_buffer ${name}_${side}_$step [expr {$x + ($target - $x) * $step / $steps}] $net]
    }
    lappend nets {*}[branch ${name}_$side $target $net $group]
  }
  return $nets
}

foreach iterm $sinks {
  $iterm disconnect
}
set tap_nets [branch clock_trunk [expr {$die_width / 2}] $clock_net $taps]

# The central block has about 5,000 registers in the gap and the strip above
# it. On the taps of slices 3 and 4 its deep tree made those columns' port
# registers about 100 ps later than the rest, so it has a tap of its own
# beside the root, which also takes every other register in the gap.
set root_net [[[$block findInst clock_trunk] findITerm Y] getNet]
set centre_net [trunk_buffer clock_trunk_centre [expr {$die_width / 2}] $root_net]

# The slice pins stay off the tap nets while the local trees are built, so
# that these are balanced over the registers alone and stay shallow. Each
# slice pin then joins the net that feeds its tap buffer, a trunk stage ahead
# of the registers, since the slice's own registers sit about 210 ps behind
# its pin at SS.
set slice_pins {}
foreach iterm $sinks {
  if {[[[$iterm getInst] getMaster] getName] eq $slice_master} {
    lappend slice_pins $iterm
  }
}
proc nearest_tap {iterm} {
  global taps dbu
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set nearest 0
  for {set index 0} {$index < [llength $taps]} {incr index} {
    if {abs($x - [lindex $taps $index]) < abs($x - [lindex $taps $nearest])} {
      set nearest $index
    }
  }
  return $nearest
}
foreach iterm $sinks {
  if {$iterm in $slice_pins} {
    continue
  }
  set name [string map {\\ {}} [[$iterm getInst] getName]]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  if {[lindex [split $name .] 0] in $centre_groups || ($x > $gap_left && $x < $gap_right)} {
    $iterm connect $centre_net
  } else {
    $iterm connect [lindex $tap_nets [nearest_tap $iterm]]
  }
}
lappend tap_nets $centre_net
foreach net $tap_nets x [concat $taps [expr {$die_width / 2}]] {
  puts [format "tap %s at x %.1f: %d sinks" [$net getName] $x [llength [$net getITerms]]]
}
detailed_placement
foreach inst $trunk_insts {
  $inst setPlacementStatus FIRM
}

# The trunk's wire delay does not scale with the corner as the cells of the
# local trees do, which parts the column taps from the central tap at FF.
# Double width halves the trunk's wire resistance.
create_ndr -name clock_trunk -width {M4:M7 *2} -spacing {M4:M7 *2}
assign_ndr -ndr clock_trunk -net clk
foreach inst $trunk_insts {
  assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
}

# local trees below each tap and for the register ring clock
estimate_parasitics -placement
set tree_nets [concat [lmap net $tap_nets {$net getName}] reg_clk]
# the local trees keep default wires; only the trunk is wide
clock_tree_synthesis \
  -clk_nets $tree_nets \
  -apply_ndr none \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter

# slice pins onto the nets that feed their tap buffers
foreach iterm $slice_pins {
  set driver [[lindex $tap_nets [nearest_tap $iterm]] getFirstOutput]
  $iterm connect [[[$driver getInst] findITerm A] getNet]
}

set ::clock_tree_built 1
set_dont_touch [concat [lmap inst $trunk_insts {$inst getName}]]

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_latency -digits 1
report_clock_skew -digits 1
report_cts

write_db $::env(OUT_DB)
