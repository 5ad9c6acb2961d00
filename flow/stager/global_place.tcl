source $::env(FLOW_DIR)/settings.tcl
source $::env(COMMON_DIR)/open.tcl

set_routing_layers -signal $min_routing_layer-$max_routing_layer
buffer_ports -inputs -outputs

set block [ord::get_db_block]

# array port buffers stay in the rows below the slices, which nothing else uses
set core [$block getCoreArea]
set slice_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_master} {
    set slice_bottom [expr {min($slice_bottom, [[$inst getBBox] yMin])}]
  }
}
set region [odb::dbRegion_create $block south]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] [$core xMax] $slice_bottom
set group [odb::dbGroup_create $region south]
foreach port [get_ports {array_valid[*] array_data[*]}] {
  foreach pin [get_pins -of_objects [get_nets -of_objects $port]] {
    if {[get_property $pin direction] eq "output"} {
      $group addInst [[sta::sta_to_db_pin $pin] getInst]
    }
  }
}

global_placement -timing_driven -routability_driven -density $place_density

global_connect

write_db $::env(OUT_DB)
