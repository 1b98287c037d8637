source $::env(FLOW_ROOT)/flow/mte_channel/targets.tcl
source $::env(FLOW_ROOT)/flow/routing.tcl

# clock trunks held to their layers, by a command of the router's own
set trunk_layers [join $target(clock_layers) -]
source $::env(FLOW_ROOT)/tools/route_trunks.tcl

# global route; the rounds run on until no gcell edge is over its adjusted
# capacity, which leaves the congestion report empty
# M6 also carries the clock trunks, and at 0.25 a few edges between the count
# memories came out one track short; on the narrower outline of 157.248 um,
# three came out one track short at 0.15
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0.10
file delete $out/congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $out/congestion.rpt -verbose
set overflow [markers $out/congestion.rpt 0]
puts "route: $overflow gcell edges over capacity"
if {$overflow} {
  error "global route left $overflow gcell edges over capacity, see $out/congestion.rpt"
}

# repair on the global routes, each change routed again
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental

# setup is kept at 110 ps where the repair reaches it; at 10 ps the routed
# partition read 52 to 60 ps at SS, by where the placement left its longest
# paths, and at 60 ps the replay inputs into the scaler read 91 ps with the
# spares in, which the top's replay links inherit through the views. Hold
# repair pads only the ends under its margin; by default it also padded ends
# that met it narrowly, 392 buffers here for 19 ends under the margin
repair_timing -setup -setup_margin 110
repair_timing -hold -hold_margin 10 -hold_missed_only
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# detailed route, no signal above M6
detailed_route_checked $out -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
