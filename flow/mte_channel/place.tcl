source $::env(FLOW_ROOT)/flow/mte_channel/targets.tcl

# cells fill about a third of the free rows; a density of 0.55 keeps them
# near their memories and ports and leaves room for the tree and hold buffers
set density 0.55

# first placement by wire length, for the scan stitch
global_placement -skip_io -density $density
source $::env(FLOW_ROOT)/flow/scan_stitch.tcl

# placement against the clock, with the chains in
global_placement -timing_driven -virtual_cts -density $density

estimate_parasitics -placement
repair_design
report_worst_slack -max
report_tns
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay max -path_group clk -digits 1

# the scaler's path from replay_data misses by far after placement alone, so
# setup is repaired here and the tree starts from a placement that meets
repair_timing -setup

# spare clusters where the logic and its repairs lie, before legalization
set spare_mix $::env(FLOW_ROOT)/flow/mte_channel/spares.mix
set spare_radius $target(spare_radius)
set spare_radius_max 80.0
set spare_clusters_max $target(spare_clusters_max)
set spare_keepout $target(halo)
set spare_cover $target(spare_cover)
source $::env(FLOW_ROOT)/flow/spares.tcl

detailed_placement
improve_placement
check_placement

# results
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -format end -group_path_count 10
report_checks -path_delay max -path_group clk -fields {slew capacitance fanout} -digits 1
