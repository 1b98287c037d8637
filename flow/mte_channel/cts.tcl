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

# the tree was built for 45 ps of slew without the memories, so their
# buffers leave the net above the leaves for a copy of its driver, fed from
# the same net; the memories keep their depth and the leaves their load.
# Left on that net, they took it to 59 ps of clock slew at SS on the routed
# layout; a driver one size up read 52.1 ps there with 945 hold buffers, and
# the copy 51.7 ps with 839
set copy 0
dict for {net_name count} $fed {
  set net [$block findNet $net_name]
  set driver [[$net getFirstOutput] getInst]
  set upper_net NULL
  foreach pin [$driver getITerms] {
    if {[$pin isInputSignal]} {
      set upper_net [$pin getNet]
    }
  }
  if {$upper_net eq "NULL"} {
    continue
  }
  set twin [odb::dbInst_create $block [$driver getMaster] clkmem_branch_$copy]
  set box [$driver getBBox]
  $twin setOrient [$driver getOrient]
  $twin setLocation [$box xMin] [$box yMin]
  $twin setPlacementStatus PLACED
  set twin_net [odb::dbNet_create $block clknet_clkmem_branch_$copy]
  $twin_net setSigType CLOCK
  foreach pin [$twin getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $upper_net
    } elseif {[$pin isOutputSignal]} {
      $pin connect $twin_net
    }
  }
  foreach iterm [$net getITerms] {
    if {[string match clkmem* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $twin_net
    }
  }
  puts "memory clock: [$twin getName] beside [$driver getName] takes the memory buffers off $net_name"
  incr copy
}
global_connect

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
