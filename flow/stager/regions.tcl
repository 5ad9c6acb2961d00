source $::env(FLOW_DIR)/settings.tcl
source $::env(COMMON_DIR)/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set die_width [expr {double([[$block getDieArea] dx]) / $dbu}]

# slices and the strip above them
set slices {}
set strip_bottom 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    regexp {\[([0-9]+)\\?\]} [$inst getName] -> index
    set box [$inst getBBox]
    dict set slices $index [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    set strip_bottom [expr {max($strip_bottom, double([$box yMax]) / $dbu)}]
  }
}

# the group of an instance by its hierarchical name; the database escapes brackets
proc group_by_name {inst} {
  global centre_groups west_groups
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_column\[([0-9]+)\]\.} $name -> index]} {
    return column_$index
  }
  set head [lindex [split $name .] 0]
  if {$head in $centre_groups} {
    return centre
  }
  if {$head in $west_groups} {
    return west
  }
  return ""
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}

# owners: cells named by the group's hierarchy; logic that feeds more than
# one group stays free
set owner [dict create]
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [[$inst getMaster] isEndCap] || [string match TAPCELL* [[$inst getMaster] getName]]} {
    continue
  }
  set group [group_by_name $inst]
  if {$group ne ""} {
    dict set owner [$inst getName] $group
  }
}

# registers that only pass a value on to the centre float between their
# source and the centre, where the timing-driven placer puts them
foreach name [dict keys $owner] {
  foreach pattern $free_registers {
    if {[string match $pattern [string map {\\ {}} $name]]} {
      dict unset owner $name
    }
  }
}

# registers on a net, or behind buffers and inverters on it; scan enables
# reach every flop and say nothing of place
proc registers_near {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {SE SI}} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found $inst
      continue
    }
    set signals {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] || [$pin isOutputSignal]} {
        lappend signals $pin
      }
    }
    if {$depth == 0 || [llength $signals] != 2} {
      continue
    }
    foreach pin $signals {
      if {$pin ne $iterm && [$pin getNet] ne "NULL"} {
        lappend found {*}[registers_near [$pin getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# port registers of the west edge stand at that edge
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [[$bterm getBBox] xMin] > [$core xMin]} {
    continue
  }
  foreach inst [registers_near $net 2] {
    dict set owner [$inst getName] west
  }
}

# unnamed logic by the registers that it feeds
set claims [dict create]
dict for {name group} $owner {
  set queue [list [$block findInst $name]]
  while {[llength $queue] > 0} {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        set source_name [$source getName]
        if {[$source isBlock] || [is_register $source] || [dict exists $owner $source_name]} {
          continue
        }
        if {[dict exists $claims $source_name]} {
          set previous [dict get $claims $source_name]
          if {$previous ne $group && $previous ne "shared"} {
            dict set claims $source_name shared
          }
          continue
        }
        dict set claims $source_name $group
        lappend queue $source
      }
    }
  }
}
dict for {name group} $claims {
  if {$group ne "shared"} {
    dict set owner $name $group
  }
}

proc make_region {name boxes} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box {expr {int(round($value * $dbu))}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  return [odb::dbGroup_create $region $name]
}

set members [dict create]
set areas [dict create]
foreach group [concat centre west [lmap index [dict keys $slices] {string cat column_ $index}]] {
  dict set members $group {}
  dict set areas $group 0.0
}
dict for {name group} $owner {
  set inst [$block findInst $name]
  set master [$inst getMaster]
  dict lappend members $group $inst
  dict set areas $group [expr {[dict get $areas $group] + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# The centre group fills the gap between the middle slices and the strip
# above it, so that the pick loop lies in a block of about 50 x 180 um with
# routes in both directions. In the 25 um strip alone it spread over 320 um
# and its wires ran along the strip, which the router could not close.
set upper_bottom [expr {$strip_bottom + $column_band}]
set full_height [expr {$core_top - $strip_bottom}]
set upper_height [expr {$core_top - $upper_bottom}]
set west_middle [lindex [dict get $slices [expr {$slice_count / 2 - 1}]] 1]
set east_middle [lindex [dict get $slices [expr {$slice_count / 2}]] 0]
set gap_bottom [expr {double([$core yMin]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set gap_bottom [expr {max($gap_bottom, double([[$inst getBBox] yMin]) / $dbu)}]
  }
}
set gap_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] >= ($west_middle - 1.0) * $dbu && [$box xMax] <= ($east_middle + 1.0) * $dbu} {
    set gap_area [expr {$gap_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
  }
}
set centre_width [expr {max($east_middle - $west_middle, \
  ([dict get $areas centre] / $region_fill - $gap_area) / $full_height)}]
set centre [expr {($west_middle + $east_middle) / 2}]
set centre_left [expr {$centre - $centre_width / 2}]
set centre_right [expr {$centre + $centre_width / 2}]
set centre_boxes [list [list $centre_left $strip_bottom $centre_right $core_top]]
if {$gap_area > 0} {
  lappend centre_boxes [list $west_middle $gap_bottom $east_middle $strip_bottom]
}
set group [make_region centre $centre_boxes]
foreach inst [dict get $members centre] {
  $group addInst $inst
}
dict for {index span} $slices {
  lassign $span low high
  if {$low >= $centre_left && $high <= $centre_right} {
    continue
  }
  if {$low < $centre_left && $high > $centre_left} {
    set high $centre_left
  }
  if {$low < $centre_right && $high > $centre_right} {
    set low $centre_right
  }
  set group [make_region column_$index [list [list $low $strip_bottom $high $upper_bottom]]]
  foreach inst [dict get $members column_$index] {
    $group addInst $inst
  }
}
set west_width [expr {max(20.0, [dict get $areas west] / $upper_height / $region_fill)}]
set group [make_region west [list [list $core_left $upper_bottom [expr {$core_left + $west_width}] $core_top]]]
foreach inst [dict get $members west] {
  $group addInst $inst
}

dict for {group insts} $members {
  puts [format "region %-9s %6d cells %8.1f um2" $group [llength $insts] [dict get $areas $group]]
}
puts [format "centre %.1f um wide over the strip and %.1f um in the gap (%.0f um2 of rows), west %.1f um wide; %d cells feed several groups and stay free" \
  $centre_width [expr {$east_middle - $west_middle}] $gap_area $west_width [llength [lsearch -all [dict values $claims] shared]]]

write_db $::env(OUT_DB)
