foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

# the strip's centre above slices 3 and 4, where the issue control sits in
# its gap, with supplies and the wires above M7 hidden
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set strip_bottom [$die yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
  }
}
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set half_width 130.0
set area [list [expr {$middle - $half_width}] [expr {double($strip_bottom) / $dbu - 5.0}] \
  [expr {$middle + $half_width}] [expr {double([$die yMax]) / $dbu}]]

set hidden {-display_option {Nets/Power false} -display_option {Nets/Ground false}}
foreach layer {V7 M8 V8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -area $area -width 2400 {*}$hidden $::env(IMAGE)
