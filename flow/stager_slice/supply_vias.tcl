# The grid's M5 straps run over the SRAMs, and pdngen drops a via onto every
# M4 supply pin that a strap crosses. Where a strap crosses an SRAM's pin
# edge, the via's M4 enclosure ends within the M4 end-to-end spacing (40 nm)
# of the wire that the router draws on the signal pin in the same track.
# This step removes the supply vias whose M4 enclosure comes within
# $sram_signal_clearance of an SRAM signal pin in the same track or the next,
# after routing, so that no signal wire moves. Each supply pin keeps its
# other vias; the step fails if one is left with none.
source $::env(FLOW_DIR)/settings.tcl
set_thread_count $::env(THREADS)

read_db $::env(IN_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set pin_layer [$tech findLayer $sram_pin_layer]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round($sram_signal_clearance * $dbu)}]
set track_reach [expr {round($sram_track_reach * $dbu)}]

# signal and supply pin shapes on the pin layer, in the block's coordinates
set signal_boxes {}
set supply_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set supply [expr {[$mterm getSigType] in {POWER GROUND}}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $pin_layer} continue
        set rect [$box getBox]
        $transform apply $rect
        set shape [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        if {$supply} {
          lappend supply_boxes [list [[$iterm getNet] getName] {*}$shape]
        } else {
          lappend signal_boxes $shape
        }
      }
    }
  }
}
if {![llength $signal_boxes] || ![llength $supply_boxes]} {
  error "no $sram_master pins on $sram_pin_layer"
}

# signal pins by track band, to find the neighbours of a via quickly
set band_height [expr {2 * $track_reach + 1}]
foreach shape $signal_boxes {
  lassign $shape x0 y0 x1 y1
  for {set band [expr {($y0 - $track_reach) / $band_height}]} {$band <= ($y1 + $track_reach) / $band_height} {incr band} {
    lappend bands($band) $shape
  }
}

# the enclosure of a via on one layer, in the block's coordinates
proc via_layer_box {sbox layer} {
  set via [$sbox getBlockVia]
  set boxes [expr {$via ne "NULL" ? [$via getBoxes] : [[$sbox getTechVia] getBoxes]}]
  lassign [$sbox getViaXY] x y
  set found {}
  foreach box $boxes {
    if {[$box getTechLayer] ne $layer} continue
    set shape [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    if {$found eq {}} {
      set found $shape
    } else {
      lassign $found a0 b0 a1 b1
      lassign $shape c0 d0 c1 d1
      set found [list [expr {min($a0, $c0)}] [expr {min($b0, $d0)}] [expr {max($a1, $c1)}] [expr {max($b1, $d1)}]]
    }
  }
  return $found
}

proc near_signal {shape clearance track_reach band_height} {
  upvar bands bands
  lassign $shape x0 y0 x1 y1
  for {set band [expr {($y0 - $track_reach) / $band_height}]} {$band <= ($y1 + $track_reach) / $band_height} {incr band} {
    if {![info exists bands($band)]} continue
    foreach pin $bands($band) {
      lassign $pin p0 q0 p1 q1
      if {$q1 + $track_reach <= $y0 || $q0 - $track_reach >= $y1} continue
      set gap [expr {max($p0 - $x1, $x0 - $p1)}]
      if {$gap < $clearance} { return 1 }
    }
  }
  return 0
}

proc inside {shape box} {
  lassign $shape x0 y0 x1 y1
  lassign $box net b0 c0 b1 c1
  expr {$x0 >= $b0 && $y0 >= $c0 && $x1 <= $b1 && $y1 <= $c1}
}

set removed 0
set kept 0
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set shape [via_layer_box $sbox $pin_layer]
      if {$shape eq {}} continue
      # only vias that land on an SRAM's supply pin of their own net
      set on_pin {}
      foreach box $supply_boxes {
        if {[lindex $box 0] eq $name && [inside $shape $box]} { set on_pin [lrange $box 1 end]; break }
      }
      if {$on_pin eq {}} continue
      set had($on_pin) 1
      if {[near_signal $shape $clearance $track_reach $band_height]} {
        odb::dbSBox_destroy $sbox
        incr removed
      } else {
        incr kept
        set held($on_pin) 1
      }
    }
  }
}

# every supply pin shape that had a via keeps one
set bare 0
foreach shape [array names had] {
  if {![info exists held($shape)]} { incr bare }
}
puts "supply vias on $sram_master pins: removed $removed beside signal pins, kept $kept; of [array size had] supply pin shapes with vias, $bare lost every one"
if {$removed == 0 && $kept == 0} { error "no supply via on an $sram_master pin" }
if {$bare} { error "$bare supply pin shapes of $sram_master lost every via" }

write_db $::env(OUT_DB)
