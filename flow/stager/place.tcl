source $::env(FLOW_DIR)/settings.tcl
source $::env(COMMON_DIR)/open.tcl

# the regions have done their work in global placement; the legalizer would
# take them as fences and push the repair buffers out of them by hundreds of um
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Inputs under case analysis in the functional mode (the scan inputs) get no
# buffer from buffer_ports. Some run straight into a slice, and the heads of
# the top's own chains were joined to their first flop after it ran.
set port_buffer BUFx4_ASAP7_75t_L
foreach port [get_ports -filter "direction == input"] {
  set name [get_name $port]
  if {$name in {clk reg_clk} || $name eq $scan_enable_port} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set logic 0
  foreach load [$net getITerms] {
    if {![regexp {^BUF} [[[$load getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {$logic} {
    regsub -all {[][]} $name _ base
    insert_buffer -net $name -buffer_cell $port_buffer -buffer_name ${base}port -net_name ${base}port
  }
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer
estimate_parasitics -placement
repair_design
repair_timing -setup

detailed_placement
check_placement -verbose

global_connect

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
