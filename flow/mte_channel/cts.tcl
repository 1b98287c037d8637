source $::env(FLOW_ROOT)/flow/clock_tree.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# memories leave the clock net while the tree is built, since the builder
# would put them on a tree of their own, apart from the registers that feed
# them; they are hung on the register tree after it
set memory_pins {}
foreach iterm [[$block findNet clk] getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend memory_pins $iterm
  }
}
foreach iterm $memory_pins {
  $iterm disconnect
}

# tree of strong buffers, its wires estimated on M5
set_wire_rc -clock -layer M5
set tree_options {}
if {[info exists ::env(FLOW_TREE_OPTIONS)]} {
  set tree_options $::env(FLOW_TREE_OPTIONS)
}
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  {*}$tree_options

# leaf nets of clk that no clock gate lies above
proc ungated_leaf_nets {block root} {
  set found {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {!$registers} {
      continue
    }
    # walk up through buffers to the port
    set upper $driver
    while {1} {
      set master [[$upper getInst] getMaster]
      if {![string match BUF* [$master getName]]} {
        break
      }
      foreach pin [[$upper getInst] getITerms] {
        if {[$pin isInputSignal]} {
          set upper_net [$pin getNet]
        }
      }
      if {[$upper_net getName] eq $root} {
        lappend found $net
        break
      }
      set upper [$upper_net getFirstOutput]
      if {$upper eq "NULL"} {
        break
      }
    }
  }
  return $found
}

# each memory gets a buffer of its own at its clock pin, fed from the input of
# the nearest ungated leaf buffer, so that it is clocked at the depth of the
# registers; hung on the leaf itself, its pins broke the clock slew limit
set leaves [ungated_leaf_nets $block clk]
set memories {}
set fed {}
foreach iterm $memory_pins {
  dict lappend memories [[$iterm getInst] getName] $iterm
}
dict for {memory pins} $memories {
  set pin_box [[lindex $pins 0] getBBox]
  set best ""
  set best_distance 1e30
  foreach net $leaves {
    set box [[[$net getFirstOutput] getInst] getBBox]
    set distance [expr {abs([$box xMin] + [$box xMax] - [$pin_box xMin] - [$pin_box xMax]) / 2.0
                        + abs([$box yMin] + [$box yMax] - [$pin_box yMin] - [$pin_box yMax]) / 2.0}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set leaf_buffer [[$best getFirstOutput] getInst]
  foreach pin [$leaf_buffer getITerms] {
    if {[$pin isInputSignal]} {
      set parent [$pin getNet]
    }
  }
  foreach iterm $pins {
    $iterm connect $parent
  }
  set location [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]]
  set load_pins [get_pins [lmap iterm $pins { string cat $memory / [[$iterm getMTerm] getName] }]]
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $load_pins -location $location \
    -buffer_name clkmem -net_name clkmem
  puts [format "memory clock: %s fed from %s, the input of %s, %.1f um away" \
    $memory [$parent getName] [$leaf_buffer getName] [expr {$best_distance / double($dbu)}]]
  dict incr fed [$parent getName]
}

# the tree was built for 45 ps of slew without the memories, so a net that
# their buffers now take beyond that gets a driver one size up; left as
# built, such a net read 59 ps of clock slew at SS on the routed layout
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sizes {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
dict for {net_name count} $fed {
  set slew 0.0
  foreach pin [get_pins -of_objects [get_nets $net_name]] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  set driver [[[$block findNet $net_name] getFirstOutput] getInst]
  set size [lsearch -exact $sizes [[$driver getMaster] getName]]
  if {$slew <= 45.0 || $size < 0 || $size == [llength $sizes] - 1} {
    continue
  }
  replace_cell [$driver getName] [lindex $sizes [expr {$size + 1}]]
  puts [format "memory clock: %s on %s at %.1f ps sized to %s" [$driver getName] $net_name $slew [lindex $sizes [expr {$size + 1}]]]
}

# the scan chains again, leaf by leaf (flow/scan_order.tcl)
source $::env(FLOW_ROOT)/flow/mte_channel/targets.tcl
source $::env(FLOW_ROOT)/flow/scan_order.tcl

# tree figures
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts
report_clock_latency -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_count 5 -digits 1

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# input buffers
buffer_inputs BUFx4f_ASAP7_75t_L

# slews of the data nets that the tree's cells pushed aside
repair_design

# setup first, then hold at both corners; the memories ask 50 ps of hold,
# and their buffers go into the bank columns beside them
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10
detailed_placement
check_placement

# the spare flops are held from repair once the tree is built
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_c*_dff_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# results
report_tree_results
