# every switching input meets a buffer of the given cell before its logic;
# repair took out the buffers that did not pay, so these are kept by
# dont_touch. An input that met a buffer or an inverter of the netlist's own
# was once left to it, and repair later sized such an inverter up to INVx5,
# which put 7.6 fF on the port: the partition's view then read that input
# 6.6 ps more setup than its layout, past the hand-off's 5 ps bound
proc buffer_inputs {cell} {
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk ring_clk scan_en} || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] == 0} {
      continue
    }
    set buffer [insert_buffer -buffer_cell $cell -net [get_nets [$net getName]] \
      -buffer_name input -net_name input]
    set_dont_touch $buffer
    puts "input buffer: [$bterm getName]"
  }

  # logic that repair rebuilds could take an input's net as its own leaf, so the
  # nets between the ports and their buffers are kept as they are
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {clk ring_clk scan_en} && [$bterm getNet] ne "NULL"} {
      set_dont_touch [get_nets [[$bterm getNet] getName]]
    }
  }
}

# timing, skew and design rules of the placed layout with its tree
proc report_tree_results {} {
  estimate_parasitics -placement
  report_design_area
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_tns -min
  report_clock_skew -digits 1
  report_checks -path_delay max -format end -group_path_count 10
  report_checks -path_delay min -format end -group_path_count 10
  report_checks -path_delay max -path_group clk -fields {slew capacitance fanout} -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
}
