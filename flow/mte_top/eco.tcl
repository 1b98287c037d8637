# the route stage's margins, now on extracted wires
set eco_setup_margin 10
set eco_hold_margin 10
set eco_top_layer M7

# a buffer of its own at the pin of each output port whose net also feeds the
# logic (flow/ports.tcl), placed with every other cell held, and routed with
# the nets whose pins changed
source $root/flow/ports.tcl
source $root/flow/routing.tcl
set design [ord::get_db_block]
global_route -start_incremental
set held {}
foreach inst [$design getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
isolate_output_ports $design BUFx4f_ASAP7_75t_L
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
global_connect
global_route -end_incremental
detailed_route_checked $out -bottom_routing_layer M2 -top_routing_layer $eco_top_layer -verbose 1
check_isolated_outputs $design

# hold buffers that the extracted wires show to be more than needed
# (flow/hold_recovery.tcl), before the repair on extracted wires
source $root/flow/hold_recovery.tcl
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/recovery.spef
read_spef $out/recovery.spef
recover_hold_buffers $out $eco_hold_margin 2.0 $eco_top_layer

source $root/flow/eco.tcl
