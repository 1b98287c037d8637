source $::env(FLOW_ROOT)/flow/clock_tree.tcl

set block [ord::get_db_block]

# the regions have placed the hub and the stages; lifted now, since the legalizer
# keeps every cell outside a group out of its region, and the tree's buffers and
# repair's would stand at the hub's ends, up to 140 um from their loads
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# clock pin to register latency inside the partition, as its slow view gives it:
# the middle of the min and max clock tree paths at the given input slew
proc view_insertion {lines pin slew} {
  set inside 0
  set kind ""
  set template ""
  set found {}
  foreach line $lines {
    if {[string match "*pin(\"$pin\")*" $line]} {
      set inside 1
    } elseif {!$inside} {
      continue
    } elseif {[regexp {timing_type : (min|max)_clock_tree_path} $line -> kind]} {
      set template ""
    } elseif {$kind ne "" && [regexp {cell_rise\((\w+)\)} $line -> template]} {
    } elseif {$template ne "" && [regexp {values\("([^"]+)"\)} $line -> values]} {
      dict set found $kind [interpolate [table_index $lines $template] [split $values ,] $slew]
      set kind ""
      set template ""
      if {[dict size $found] == 2} {
        return [expr {([dict get $found min] + [dict get $found max]) / 2.0}]
      }
    }
  }
  error "no clock tree paths at pin $pin in the view"
}

proc table_index {lines template} {
  set at [lsearch -glob $lines "*lu_table_template($template)*"]
  foreach line [lrange $lines $at [expr {$at + 4}]] {
    if {[regexp {index_1\("([^"]+)"\)} $line -> index]} {
      return [split $index ,]
    }
  }
  error "no index for $template"
}

proc interpolate {xs ys x} {
  set last [expr {[llength $xs] - 1}]
  for {set i 0} {$i < $last} {incr i} {
    if {$x <= [lindex $xs [expr {$i + 1}]] || $i == $last - 1} {
      break
    }
  }
  set x0 [lindex $xs $i]
  set x1 [lindex $xs [expr {$i + 1}]]
  set y0 [lindex $ys $i]
  set y1 [lindex $ys [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * (min(max($x, $x0), $x1) - $x0) / ($x1 - $x0)}]
}

set view_file $::env(FLOW_ROOT)/build/mte_channel/views/mte_channel_ss.lib
set stream [open $view_file]
set view_lines [split [read $stream] "\n"]
close $stream

# tree of strong buffers with leaves of at most 16 registers; the partitions' clock
# pins count with the latency of their views. A trunk piece of 135 um between
# two buffers reached 66 ps of slew at SS, over the 60 ps clock limit, so no
# piece is longer than 100 um
set tree_options {}
if {[info exists ::env(FLOW_TREE_OPTIONS)]} {
  set tree_options $::env(FLOW_TREE_OPTIONS)
}
clock_tree_synthesis \
  -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L} \
  -sink_clustering_size 16 \
  -distance_between_buffers 100 \
  {*}$tree_options

# no rows lie under the partitions, so the builder leaves trunk pieces of up to
# 140 um across them; one of 138 um behind a BUFx24 read 58.8 ps of clock slew
# at SS, and one of 100 um behind a BUFx12f 57.7 ps, against the 60 ps limit.
# The wire's own resistance sets that slew, so a stronger driver gains little:
# each load of ring_clk over 85 um from its driver gets a repeater at the corner
# of its route, in a channel; with one repeater a net, for its farthest load
# over 95 um, a second load 98 um away read 55.6 to 63.9 ps once routed. On
# clk, repeaters on five branches spread the top's registers from 12 to 47 ps
# and cost 35 ps of setup, so clk keeps the tree as built, and its pieces over
# 95 um are only listed
proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc under_partition {block x y} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

set dbu [$block getDbUnitsPerMicron]
set long_pieces {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [set driver [$net getFirstOutput]] eq "NULL"} {
    continue
  }
  if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [pin_location $driver] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lassign [pin_location $iterm] x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
    if {$distance > 85.0} {
      lappend long_pieces [list $net $driver $iterm $distance]
    }
  }
}
foreach piece $long_pieces {
  lassign $piece net driver far_load distance
  set note ""
  set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
  set clocks [lmap clock [get_property $driver_pin clocks] { get_full_name $clock }]
  if {$clocks eq ""} {
    error "long clock piece [$net getName] carries no clock"
  }
  if {$distance <= 95.0 && $clocks ne "ring_clk"} {
    continue
  }
  if {$clocks eq "ring_clk"} {
    lassign [pin_location $driver] driver_x driver_y
    lassign [pin_location $far_load] load_x load_y
    set corner [list $driver_x $load_y]
    if {[under_partition $block $driver_x $load_y]} {
      set corner [list $load_x $driver_y]
    }
    set load_pin [get_pins [[$far_load getInst] getName]/[[$far_load getMTerm] getName]]
    insert_buffer -buffer_cell BUFx24_ASAP7_75t_L -load_pins $load_pin \
      -location [list [expr {[lindex $corner 0] / double($dbu)}] [expr {[lindex $corner 1] / double($dbu)}]] \
      -buffer_name clkrepeat -net_name clkrepeat
    set note ", repeater at the corner"
  }
  puts [format "long clock piece: %s, %.1f um to %s%s" [$net getName] $distance [[$far_load getInst] getName] $note]
}
detailed_placement

# the scan chains again, leaf by leaf (flow/scan_order.tcl)
source $::env(FLOW_ROOT)/flow/mte_top/targets.tcl
source $::env(FLOW_ROOT)/flow/scan_order.tcl

# tree figures
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_cts
report_clock_latency -digits 1
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -digits 1
report_check_types -max_slew -max_count 5 -digits 1

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# the top's registers against the partitions' own, at the slow corner
proc rise_latency {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "no rising clock at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}
foreach clock {clk ring_clk} {
  set registers [dict get [::clock_arrival::sinks $clock] ss]
  set top_mean [::clock_arrival::mean $registers]
  set inside [view_insertion $view_lines $clock 30]
  set partitions {}
  foreach inst [get_cells -filter "ref_name == mte_channel" *] {
    lappend partitions [expr {[rise_latency [get_pins [get_full_name $inst]/$clock] ss] + $inside}]
  }
  set partition_mean [expr {[tcl::mathop::+ {*}$partitions] / [llength $partitions]}]
  puts [format "clock %s: top registers %.1f to %.1f ps, mean %.1f; partition pins plus %.1f ps inside, %.1f to %.1f, mean %.1f" \
    $clock [tcl::mathfunc::min {*}[dict values $registers]] [tcl::mathfunc::max {*}[dict values $registers]] $top_mean \
    $inside [tcl::mathfunc::min {*}$partitions] [tcl::mathfunc::max {*}$partitions] $partition_mean]
}
report_worst_slack -max
report_worst_slack -min

# input buffers
buffer_inputs BUFx4f_ASAP7_75t_L

# slews of the data nets that the tree's cells pushed aside
repair_design

# setup, then hold at both corners; flat timing reads hold a few ps worse than the
# partition's views, so that much is kept in hand. The inputs' ends are
# delayed first, on the inputs' own nets where they can share it
# (flow/ports.tcl), then the other ends where they stand; hold repair keeps
# 80 ps of setup wherever it adds a cell, which keeps its buffers off the
# replay links' valid paths, whose setup is the top's least
repair_timing -setup -setup_margin 20
source $::env(FLOW_ROOT)/flow/ports.tcl
pad_input_hold [ord::get_db_block] {HB4xp67_ASAP7_75t_L 70 BUFx2_ASAP7_75t_L 30} 25 10 100 100
repair_timing -hold -hold_margin 6 -setup_margin 80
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
