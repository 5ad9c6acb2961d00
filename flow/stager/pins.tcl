source $::env(FLOW_DIR)/settings.tcl
source $::env(COMMON_DIR)/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set pin_size [list $pin_width $pin_depth]

# the top port on the net of a slice pin
proc port_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  return ""
}

# x of a slice pin in the die
proc pin_x {inst mterm} {
  global dbu
  set box [[lindex [$mterm getMPins] 0] getBBox]
  set x [expr {[lindex [$inst getOrigin] 0] + ([$box xMin] + [$box xMax]) / 2}]
  return [expr {double($x) / $dbu}]
}

# array pins straight below the slice pins that drive them, ring data pins
# straight above the slice pins that their column feeds
set strip_bottom 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $slice_master} {
    continue
  }
  set strip_bottom [expr {max($strip_bottom, double([[$inst getBBox] yMax]) / $dbu)}]
  regexp {\[([0-9]+)\\?\]} [$inst getName] -> index
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set name [$mterm getName]
    if {[string match array_* $name]} {
      place_pin -pin_name [port_of $iterm] -layer $pin_layer \
        -location [list [pin_x $inst $mterm] [expr {$pin_depth / 2}]] -pin_size $pin_size
    } elseif {[regexp {^wr_data\[([0-9]+)\]$} $name -> bit]} {
      place_pin -pin_name "ring_data\[[expr {64 * $index + $bit}]\]" -layer $pin_layer \
        -location [list [pin_x $inst $mterm] [expr {$die_height - $pin_depth / 2}]] -pin_size $pin_size
    }
  }
}

# clock, reset and ring header at the north centre, over the middle channel
set header_pins {clk rst_n ring_valid}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend header_pins "ring_header\[$bit\]"
}
# The first pin stands on an M5 track, and the pitch is a whole number of
# tracks, so that every pin is on one.
set span [expr {$header_pin_pitch * ([llength $header_pins] - 1)}]
set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
lassign [$track_grid getGridPatternX 0] track_origin track_count track_step
set track_origin [expr {double($track_origin) / $dbu}]
set track_step [expr {double($track_step) / $dbu}]
set x [expr {$track_origin + round((($die_width - $span) / 2 - $track_origin) / $track_step) * $track_step}]
foreach name $header_pins {
  place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {$die_height - $pin_depth / 2}]] -pin_size $pin_size
  set x [expr {$x + $header_pin_pitch}]
}

# west edge, level with the strip: descriptors, credits, register ring, scan
set core [$block getCoreArea]
set west_ports [get_ports {desc_* credit_* cfg_* reg_clk reg_rst_n scan_*}]
set_io_pin_constraint -pin_names $west_ports \
  -region left:[expr {$strip_bottom + 1.0}]-[expr {double([$core yMax]) / $dbu}]
place_pins -hor_layers $west_pin_layers -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks

set unplaced 0
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    puts "unplaced pin [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced pins are not placed"
}

write_db $::env(OUT_DB)
