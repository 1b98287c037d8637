source $root/flow/routing.tcl

# timing on the extracted wires before the repair
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/route.spef
read_spef $out/route.spef
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

source $root/tools/routed_repair.tcl

# timing on the wires as they now stand
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/eco.spef
read_spef $out/eco.spef
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay min -format end -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# every switching input still meets a buffer or an inverter first
set bare {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk ring_clk scan_en} || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend bare [$bterm getName]
      break
    }
  }
}
if {[llength $bare]} {
  error "inputs that meet logic with no buffer: [join $bare { }]"
}

# the repaired wiring must be clean
check_antennas -report_file $out/antenna.rpt
drt::check_drc -output_file $out/eco_drc.rpt
set violations [markers $out/eco_drc.rpt]
puts "eco: $violations routing violations"
if {$violations} {
  error "the repaired layout has $violations routing violations, see $out/eco_drc.rpt"
}
