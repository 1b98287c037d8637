set root [file normalize $::env(FLOW_ROOT)]
set block $::env(FLOW_BLOCK)
set ::env(FLOW_CORNERS) ss
source $root/flow/$block/setup.tcl

# the kit has one set of extraction rules, so one file serves every corner
read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
foreach file $libraries(ss) {
    read_liberty $file
}
read_def [file normalize $::env(EXTRACT_LAYOUT)]
source $rc_file
extract_parasitics -ext_model_file $extraction_rules
write_spef [file normalize $::env(EXTRACT_SPEF)]
