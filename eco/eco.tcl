source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/closure_settings.tcl
source $::env(FLOW_DIR)/corners.tcl
source eco/settings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set file [open $::env(SDC_FILE)]
regexp {set_max_transition (\S+)} [read $file] -> max_transition
close $file

# timing from the routed wires, or in the slew round from the wires as
# sign-off's extractor reads them
if {[info exists ::env(SLEW_SPEF)]} {
  read_spef $::env(SLEW_SPEF)
} else {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
}

proc worst {side corner} {
  with_output_to_variable text {
    report_checks -path_delay $side -scenes $corner -format slack_only -digits 1
  }
  set worst 1e9
  foreach value [regexp -all -inline -- {-?[0-9]+\.[0-9]+} $text] {
    set worst [expr {min($worst, $value)}]
  }
  return $worst
}

# The functional constraints hold the scan enable by case analysis, which
# gives its tree no transition here, while sign-off times it in full. The
# case analysis is lifted while transitions are read and repaired.
set held_ports [get_ports [list $scan_enable_port {*}[expr {[info exists scan_input_ports] ? $scan_input_ports : {}}]]]

proc slew_violations {} {
  global held_ports
  unset_case_analysis $held_ports
  with_output_to_variable text {
    report_check_types -max_slew -violators -digits 1
  }
  set_case_analysis 0 $held_ports
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc figures {label} {
  puts [format "eco %s: setup slow %s, hold slow %s, hold fast %s, pins over %s ps %d" $label \
    [worst max slow] [worst min slow] [worst min fast] $::max_transition [llength [slew_violations]]]
}
figures start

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
    dict set cells [$inst getName] [list [$master getWidth] [$inst getLocation] $nets [$master getName] [$inst getOrient]]
  }
  return $cells
}
set start [snapshot]

# The clock tree stays as built: its nets, the cells that drive them and the
# registers that they clock, since another size of register would move its
# clock pin under the routed clock wire.
set frozen_cells [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    if {![[$iterm getInst] isBlock]} {
      [$iterm getInst] setDoNotTouch 1
      dict set frozen_cells [[$iterm getInst] getName] 1
    }
  }
}
puts "eco: [dict size $frozen_cells] clock tree cells and registers keep their size"

# Standard cells by row, for the sizing below. A cell that grows must keep
# its place, so it may only take free sites to its right.
proc index_rows {} {
  global block rows obstacles row_ends
  set rows [dict create]
  set obstacles {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isBlock]} {
      set halo [$inst getHalo]
      if {$halo ne "NULL"} {
        lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
          [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
      } else {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      continue
    }
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set row_ends [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_ends [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

proc fits {inst} {
  global rows obstacles row_ends
  set box [$inst getBBox]
  set y [$box yMin]
  set inside 0
  foreach span [expr {[dict exists $row_ends $y] ? [dict get $row_ends $y] : {}}] {
    if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach other [dict get $rows $y] {
    lassign $other x1 x2 name
    if {$name ne [$inst getName] && $x1 < [$box xMax] && $x2 > [$box xMin]} {
      return 0
    }
  }
  foreach obstacle $obstacles {
    lassign $obstacle x1 y1 x2 y2
    if {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]} {
      return 0
    }
  }
  return 1
}

proc update_row {inst} {
  global rows
  set box [$inst getBBox]
  set entries {}
  foreach other [dict get $rows [$box yMin]] {
    if {[lindex $other 2] eq [$inst getName]} {
      set other [list [$box xMin] [$box xMax] [$inst getName]]
    }
    lappend entries $other
  }
  dict set rows [$box yMin] $entries
}

# drive strengths of one cell family and threshold voltage, from the
# libraries' masters that the flow may use
proc drive_value {text} {
  if {[string index $text 0] eq "p"} {
    set text 0$text
  }
  return [string map {p .} $text]
}
set families [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^(.*?)x(p?[0-9]+(?:p[0-9]+)?)f?_(ASAP7_75t_\w+)$} $name -> base drive suffix]} {
      continue
    }
    set barred 0
    foreach pattern $::env(DONT_USE_CELLS) {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      dict lappend families "$base $suffix" [list [drive_value $drive] [$master getWidth] $master]
    }
  }
}
dict for {key members} $families {
  dict set families $key [lsort -real -index 0 [lsort -integer -index 1 $members]]
}

proc stronger {master} {
  global families
  if {![regexp {^(.*?)x(p?[0-9]+(?:p[0-9]+)?)f?_(ASAP7_75t_\w+)$} [$master getName] -> base drive suffix]} {
    return {}
  }
  set found {}
  foreach member [expr {[dict exists $families "$base $suffix"] ? [dict get $families "$base $suffix"] : {}}] {
    lassign $member value width candidate
    if {$value > [drive_value $drive] || ($value == [drive_value $drive] && $width > [$master getWidth])} {
      lappend found $candidate
    }
  }
  return $found
}

proc net_slew {net} {
  set worst 0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Sizing first: the driver of each net over the limit takes the smallest
# stronger cell of its family that brings the net under the target and keeps
# its place. Buffers second, for the nets that sizing could not bring under
# the limit; then hold at the doubled uncertainty, with the kit's hold
# buffers, at the ends that miss it only.
proc size_drivers {pass} {
  global block held_ports eco_sizing_rounds max_transition eco_slew_margin
  index_rows
  set slew_target [expr {$max_transition * (100 - $eco_slew_margin) / 100.0}]
  for {set round 0} {$round < $eco_sizing_rounds} {incr round} {
    set drivers [dict create]
    foreach pin [slew_violations] {
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
      if {$net eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_name [get_cells -of_objects $driver]] [get_name $net]
      }
    }
    if {[dict size $drivers] == 0} {
      break
    }
    unset_case_analysis $held_ports
    set mended 0
    set reasons [dict create]
    dict for {name net_name} $drivers {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst isBlock]} {
        dict incr reasons "port or block"
        continue
      }
      if {[$inst isDoNotTouch]} {
        dict incr reasons "clock tree or register"
        continue
      }
      set original [$inst getMaster]
      set location [$inst getLocation]
      set done 0
      set reason "no stronger cell"
      foreach candidate [stronger $original] {
        if {![$inst swapMaster $candidate]} {
          set reason "pins differ"
          continue
        }
        if {[$inst getLocation] ne $location || ![fits $inst]} {
          set reason "no room"
          continue
        }
        if {[net_slew [get_nets $net_name]] <= $slew_target} {
          set done 1
          break
        }
        set reason "still over"
      }
      if {$done} {
        update_row $inst
        incr mended
      } else {
        dict incr reasons $reason
        $inst swapMaster $original
      }
    }
    set_case_analysis 0 $held_ports
    puts "eco: pass $pass sizing round $round, $mended of [dict size $drivers] drivers of nets over the limit resized; left: $reasons"
  }
  figures "pass $pass sized"
}

proc mend {pass} {
  global held_ports eco_slew_margin eco_hold_cells eco_hold_margin eco_buffer_percent eco_setup_margin
  size_drivers $pass

  unset_case_analysis $held_ports
  repair_design -slew_margin $eco_slew_margin -case_ports
  set_case_analysis 0 $held_ports
  figures "pass $pass buffered"

  unset_dont_use $eco_hold_cells
  repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only -max_buffer_percent $eco_buffer_percent \
    -skip_last_gasp -skip_cell_moves
  set_dont_use $eco_hold_cells
  figures "pass $pass held"

  if {[worst max slow] < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin -sequence {size swap} -skip_last_gasp
    figures "pass $pass setup"
  }
}

# New cells go onto the rows, while every cell that was there stays LOCKED.
# Nets whose pins came, went, moved or changed size lose their wires, and
# only those are routed again.
proc place_and_route {pass previous} {
  global block min_routing_layer max_routing_layer route_time_limit

  # the repairs may shift a cell they resize; it goes back where it stood
  set returned 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $previous $name] && ![$inst isBlock]} {
      set cell [dict get $previous $name]
      if {[$inst getLocation] ne [lindex $cell 1] || [$inst getOrient] ne [lindex $cell 4]} {
        $inst setOrient [lindex $cell 4]
        $inst setLocation {*}[lindex $cell 1]
        incr returned
      }
    }
  }
  puts "eco: pass $pass, $returned cells put back where they stood"
  index_rows

  set misfits 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $previous $name] && ![$inst isBlock] && [[$inst getMaster] getName] ne [lindex [dict get $previous $name] 3]} {
      if {![fits $inst]} {
        incr misfits
        puts "eco: $name as [[$inst getMaster] getName] overlaps its neighbours, and takes its size back"
        $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $previous $name] 3]]
        $inst setDoNotTouch 1
      }
    }
  }
  puts "eco: pass $pass, $misfits resized cells that no longer fit, and keep their size from now on"

  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $previous [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  set after [snapshot]
  set touched [dict create]
  dict for {name cell} $previous {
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
    if {![dict exists $previous $name]} {
      foreach net [lindex $cell 2] {
        dict set touched $net 1
      }
    }
  }
  set rerouted 0
  dict for {name flag} $touched {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "eco: pass $pass, $rerouted nets to route again"

  global_route -end_incremental
  set report $::env(REPORT_DIR)/[file rootname [file tail $::env(OUT_DB)]]_drc_$pass.rpt
  detailed_route \
    -output_drc $report \
    -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer \
    -droute_time_limit $route_time_limit \
    -verbose 1
  set file [open $report]
  puts "eco: pass $pass, [regexp -all -line {^violation type} [read $file]] violations after routing the touched nets"
  close $file
  global_connect

  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  figures "pass $pass routed"
}

# A pass mends on the extracted wires and routes what it touched; the next
# pass takes up what the new wires left over the limits. The slew round
# only sizes the drivers of the nets that sign-off's extractor puts over the
# limit, in place.
if {[info exists ::env(SLEW_SPEF)]} {
  if {[llength [slew_violations]] > 0} {
    set previous [snapshot]
    global_route -start_incremental
    size_drivers slew
    place_and_route slew $previous
  }
} else {
  for {set pass 0} {$pass < $eco_passes} {incr pass} {
    set previous [snapshot]
    global_route -start_incremental
    mend $pass
    place_and_route $pass $previous
    if {[llength [slew_violations]] == 0 && [worst min fast] >= 0 && [worst min slow] >= 0 && [worst max slow] >= $eco_setup_margin} {
      break
    }
  }
}

set final [snapshot]
set added 0
set resized 0
dict for {name cell} $final {
  if {![dict exists $start $name]} {
    incr added
  } elseif {[lindex $cell 3] ne [lindex [dict get $start $name] 3]} {
    incr resized
  }
}
puts "eco: $added cells added and $resized resized, of [dict size $start] start cells"

write_db $::env(OUT_DB)
if {[info exists ::env(OUT_DEF)]} {
  write_def $::env(OUT_DEF)
}
