foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF)

# rails and their via stacks, and the top's M8 and M9 mesh, would hide the
# cells, so only straps and vias from M4 to M7 are drawn
foreach net [[ord::get_db_block] getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {[$sbox isVia]} {
        set via [$sbox getBlockVia]
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        }
        set layer [$via getBottomLayer]
      }
      if {[$layer getRoutingLevel] < 4 || [$layer getRoutingLevel] > 7} {
        odb::dbSBox_destroy $sbox
      }
    }
  }
}

# signal wires above M7, which only the top has, hide the slices and the strip
set hidden {}
foreach layer {V7 M8 V8 M9} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -width 2000 {*}$hidden $::env(IMAGE)
