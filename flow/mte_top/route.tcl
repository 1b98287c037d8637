source $::env(FLOW_ROOT)/flow/mte_top/targets.tcl
source $::env(FLOW_ROOT)/flow/routing.tcl

# clock trunks held to their layers, by a command of the router's own
set trunk_layers [join $target(clock_layers) -]
source $::env(FLOW_ROOT)/tools/route_trunks.tcl

# global route; the router stops the stage only where an edge is short of real
# tracks, and a few edges may stay over the adjusted capacity, inside the reserve
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $out/congestion.rpt -verbose

# repair on the global routes, each change routed again
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_design -slew_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental

# setup is kept at 100 ps where the repair reaches it, since the valid path
# of each replay link is also a hold path of its skid buffer, and the hold
# delay that it needs at FF costs it about twice as much at SS; at 10 ps the
# top's setup at SS ended 15 to 25 ps lower. Hold repair pads only the ends
# under its margin, and keeps 80 ps of setup where it adds a cell; with the
# default padding of ends that met it narrowly, and a margin of 16 ps, this
# stage added 1,458 buffers on 683 ends. The eco stage repairs hold again on
# extracted wires
repair_timing -setup -setup_margin 100
repair_timing -hold -hold_margin 10 -hold_missed_only -setup_margin 80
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

# detailed route up to M7; M8 and M9 carry the supplies alone
detailed_route_checked $out -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
