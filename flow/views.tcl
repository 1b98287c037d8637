set root [file normalize $::env(FLOW_ROOT)]
set block $::env(FLOW_BLOCK)
set out [file normalize $::env(FLOW_OUT)]
set corner $::env(FLOW_CORNER)
set source_stage place
if {[info exists ::env(FLOW_SOURCE)]} {
  set source_stage $::env(FLOW_SOURCE)
}
file mkdir $out

# one corner a session, or the fast view takes the slow clock-to-output
set ::env(FLOW_CORNERS) $corner
source $root/flow/$block/setup.tcl
foreach library $libraries($corner) {
  read_liberty $library
}
read_db $root/build/$block/$source_stage/$source_stage.odb
source $rc_file

# the driving cells name the slow library and would add their delay to every arc
set sdc_in [open $root/constraints/$block.func.sdc]
set sdc_text [read $sdc_in]
close $sdc_in
set kept {}
foreach line [split $sdc_text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    lappend kept $line
  }
}
set view_sdc $out/${block}_$corner.sdc
set sdc_out [open $view_sdc w]
puts $sdc_out [join $kept "\n"]
close $sdc_out
set ::clock_tree_built [expr {$source_stage in {cts route final}}]
read_sdc $view_sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan ports keep their arcs, so the view serves both modes
unset_case_analysis [get_ports scan_en]

if {$source_stage in {route final}} {
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $out/${block}_$corner.spef
  read_spef $out/${block}_$corner.spef
} else {
  estimate_parasitics -placement
}
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_clock_latency -digits 1
write_timing_model -library_name ${block}_$corner -cell_name $block $out/${block}_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out/$block.lef
}
