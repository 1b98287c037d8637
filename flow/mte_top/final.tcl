source $::env(FLOW_ROOT)/flow/mte_top/targets.tcl
source $::env(FLOW_ROOT)/flow/wires.tcl
source $::env(FLOW_ROOT)/flow/ports.tcl

# every output port keeps its own buffer (flow/ports.tcl)
check_isolated_outputs [ord::get_db_block]

# clock trunks on their layers, leaving them only for pin stubs of up to 5 um
check_trunk_layers $target(clock_layers) 5

# fill every row, with the fillers of both flavours, since rows of SLVT cells
# take SLVT fill; the router's checker then runs again over the filled rows
filler_placement [concat $fill_cells [string map {_ASAP7_75t_L _ASAP7_75t_SL} $fill_cells]]
check_placement
global_connect
drt::check_drc -output_file $out/final_drc.rpt

# parasitics of the final wiring, for the project's own timing reports
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/final.spef
read_spef $out/final.spef

# results
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_clock_skew -digits 1
report_clock_latency -include_internal_latency -digits 1
