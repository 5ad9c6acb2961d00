source $::env(FLOW_DIR)/settings.tcl
source $::env(COMMON_DIR)/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# slices by the index in their instance name
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    regexp {\[([0-9]+)\\?\]} [$inst getName] -> index
    dict set slices $index $inst
  }
}
if {[dict size $slices] != $slice_count} {
  error "expected $slice_count instances of $slice_master, found [dict size $slices]"
}
set master [[ord::get_db] findMaster $slice_master]
set slice_width [expr {double([$master getWidth]) / $dbu}]
set slice_height [expr {double([$master getHeight]) / $dbu}]

# outline: one row of slices over the south margin, the strip above
# Slices step on 0.432 um, the common multiple of the site width and the M5
# pitch, so that every copy has its pins on the same tracks. They stand on
# the M6 pitch, so that their own M6 tracks and result bands line up with
# the top's.
set slice_step [expr {ceil(($slice_width + $channel_width) / $slice_step_grid) * $slice_step_grid}]
set centre_shift [expr {ceil(($centre_gap - $channel_width) / $slice_step_grid) * $slice_step_grid}]
set slice_y [expr {ceil($south_margin / $slice_y_grid) * $slice_y_grid}]
set row_width [expr {($slice_count - 1) * $slice_step + $centre_shift + $slice_width}]
set die_width [expr {ceil((2 * $end_margin + $row_width) / $slice_step_grid) * $slice_step_grid}]
set die_height [expr {ceil(($slice_y + $slice_height + $strip_height) / $row_height) * $row_height}]
set core_left $end_margin
set core_bottom [expr {2 * $row_height}]
set core_top [expr {$die_height - 4 * $row_height}]
initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom [expr {$die_width - $core_left}] $core_top] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# slices, west to east in index order, the east half beyond the centre gap
dict for {index inst} $slices {
  set x [expr {$end_margin + $index * $slice_step + ($index >= $slice_count / 2 ? $centre_shift : 0)}]
  place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0 -exact
  $inst setPlacementStatus LOCKED
}

# result bus bands
# The slices keep two horizontal bands of M6 free for the result buses that
# cross the stager. They show in the abstract as the tall gaps between the
# slice's M6 supply straps, and run on through the channels and die ends.
set straps {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $result_bus_layer} {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set straps [lsort -integer -index 0 $straps]
set bands {}
foreach below [lrange $straps 0 end-1] above [lrange $straps 1 end] {
  set gap [expr {double([lindex $above 0] - [lindex $below 1]) / $dbu}]
  if {$gap >= $result_band_height} {
    lappend bands [list [lindex $below 1] [lindex $above 0]]
  }
}
if {[llength $bands] != 2} {
  error "the $slice_master abstract shows [llength $bands] gaps of $result_band_height um between its $result_bus_layer straps, not 2"
}
set layer [[ord::get_db_tech] findLayer $result_bus_layer]
set die [$block getDieArea]
set base [expr {int(round($slice_y * $dbu))}]
set band_boxes {}
foreach band $bands {
  lassign $band low high
  lappend band_boxes [list [expr {$base + $low}] [expr {$base + $high}]]
  odb::dbObstruction_create $block $layer [$die xMin] [expr {$base + $low}] [$die xMax] [expr {$base + $high}]
  puts [format "result band %.3f to %.3f um" [expr {double($base + $low) / $dbu}] [expr {double($base + $high) / $dbu}]]
}

# rows in the north strip, in the centre gap and below the slices
# Rows in the plain channels are too short to hold logic, so they are cut.
# The rows below the slices take only the array port buffers.
cut_rows -halo_width_x 0 -halo_width_y [expr {2 * $row_height}] -row_min_width [expr {2 * $channel_width}]

# The result bands take M6, which the rails of the gap's rows would need to
# reach the M7 straps, so the gap keeps rows only above, between and below
# the bands.
set gap_left [expr {round(($end_margin + ($slice_count / 2 - 1) * $slice_step + $slice_width) * $dbu)}]
set gap_right [expr {round(($end_margin + ($slice_count / 2) * $slice_step + $centre_shift) * $dbu)}]
set rail_margin [expr {round($row_height * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $gap_left - $rail_margin || [$box xMax] > $gap_right + $rail_margin} {
    continue
  }
  foreach band $band_boxes {
    lassign $band low high
    if {[$box yMax] > $low - $rail_margin && [$box yMin] < $high + $rail_margin} {
      odb::dbRow_destroy $row
      break
    }
  }
}
tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x 0 \
  -halo_width_y 0

puts [format "outline %.3f x %.3f um (%.2f:1), slices %.3f x %.3f um stepping %.3f um, centre gap %.3f um, strip %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $slice_width $slice_height $slice_step \
  [expr {$slice_step + $centre_shift - $slice_width}] [expr {$core_top - $slice_y - $slice_height}]]

write_db $::env(OUT_DB)
