source $::env(FLOW_ROOT)/flow/mte_top/targets.tcl

set design [ord::get_db_block]
set dbu [$design getDbUnitsPerMicron]

# a region holds the registers whose names match, with the logic that feeds them alone
proc is_endpoint {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

proc fan_in {starts} {
  set cone [dict create]
  set nets {}
  foreach start $starts {
    if {[string match *dbBTerm* $start]} {
      lappend nets [$start getNet]
      continue
    }
    foreach iterm [$start getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    if {[is_endpoint $inst] || [dict exists $cone $inst]} {
      continue
    }
    dict set cone $inst 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $cone
}

proc region {name box patterns} {
  set members {}
  set others {}
  foreach inst [$::design getInsts] {
    if {![is_endpoint $inst]} {
      continue
    }
    set matched 0
    foreach pattern $patterns {
      if {[regexp $pattern [$inst getName]]} {
        set matched 1
        break
      }
    }
    if {$matched} {
      lappend members $inst
    } else {
      lappend others $inst
    }
  }
  foreach port [$::design getBTerms] {
    if {[$port getIoType] eq "OUTPUT" && [$port getNet] ne "NULL"} {
      lappend others $port
    }
  }
  set shared [fan_in $others]
  set logic 0
  dict for {inst -} [fan_in $members] {
    if {![dict exists $shared $inst]} {
      lappend members $inst
      incr logic
    }
  }

  set region [odb::dbRegion_create $::design $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $::dbu)}}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "region %s: %d registers and %d gates in %s" $name [expr {[llength $members] - $logic}] $logic \
    [lmap value $box {format %.3f $value}]]
}

proc box_of {inst} {
  set box [[$::design findInst $inst] getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}]
}

# hub: the ring controller, totals, stop, reset synchronizers and the last hit stage of
# every channel, between channels 1 and 2 under the strip along the notch
set halo $target(halo)
lassign [box_of u_channel_1] - - left
lassign [box_of u_channel_2] right - - top
region hub [list [expr {$left + $halo}] $target(core_inset) [expr {$right - $halo}] $top] {
  {^u_(totals|stop|ring_ctrl|hub_regs|ring_reset)\.}
  {^u_core_reset\.(meta|synced|spread|rst_n\\\[8\\\])}
  {^g_link\\\[\d\\\]\.u_hit_out\.}
  {^sweep_left}
}

# the last replay stage of each channel faces the partition's replay pins, since the
# partition needs its replay inputs early in the cycle; the channel's copy of the last
# reset stage joins it, beside the reset pin
set depth [expr {$target(channel_y) / 2.0}]
foreach {name column row orient} $target(partitions) {
  regexp {(\d+)$} $name -> channel
  set xs {}
  set edge {}
  foreach iterm [[$design findInst $name] getITerms] {
    if {[string match replay_* [[$iterm getMTerm] getName]] || [[$iterm getMTerm] getName] eq "core_rst_n"} {
      set pin [$iterm getBBox]
      lappend xs [expr {double([$pin xMin]) / $dbu}] [expr {double([$pin xMax]) / $dbu}]
      set edge [expr {double([$pin yMin] + [$pin yMax]) / 2 / $dbu}]
    }
  }
  set xs [lsort -real $xs]
  lassign [box_of $name] x0 y0 x1 y1
  set low [expr {max([lindex $xs 0] - 10.0, $x0)}]
  set high [expr {min([lindex $xs end] + 10.0, $x1)}]
  if {$edge > ($y0 + $y1) / 2} {
    set box [list $low [expr {$y1 + $halo}] $high [expr {$y1 + $depth}]]
  } else {
    set box [list $low [expr {$y0 - $depth}] $high [expr {$y0 - $halo}]]
  }
  region replay_$channel $box [list "^g_link\\\\\\\[$channel\\\\\\\]\\.u_replay_out\\." \
    "^u_core_reset\\.rst_n\\\\\\\[$channel\\\\\\\]"]
}

# the first hit stage of the upper rows: channels 5 and 7 at the mouth of the channel
# between those rows, whence their hit buses run down the strip along the notch; channels
# 4 and 6 in the channel under channel 4, whose buses come down the gap beside it. The
# two routes share the load that would otherwise meet at the mouth.
lassign [box_of u_channel_4] column_0_left row_1_bottom column_0_right row_1_top
lassign [box_of u_channel_5] - - column_1_right
lassign [box_of u_channel_7] - row_2_bottom
lassign [box_of u_channel_0] - - - row_0_top
set strip [expr {$target(notch_x) - $column_1_right}]
region hits_east [list [expr {$column_1_right - 2 * $strip}] [expr {$row_1_top + $halo}] \
  [expr {$target(notch_x) - $target(core_inset)}] [expr {$row_2_bottom - $halo}]] \
  {{^g_link\\\[[57]\\\]\.u_hit_in\.}}
set middle [expr {($row_0_top + $row_1_bottom) / 2.0}]
set quarter [expr {($column_0_right - $column_0_left) / 4.0}]
region hits_west [list [expr {$column_0_left + $quarter}] $middle \
  [expr {$column_0_right - $quarter}] [expr {$row_1_bottom - $halo}]] \
  {{^g_link\\\[[46]\\\]\.u_hit_in\.}}

# first placement by wire length, for the scan stitch
set density $target(density)
global_placement -skip_io -density $density
source $::env(FLOW_ROOT)/flow/scan_stitch.tcl

# placement against the clock, with the chains in
global_placement -timing_driven -virtual_cts -density $density

estimate_parasitics -placement
repair_design
report_worst_slack -max
report_tns
report_checks -path_delay max -format end -group_path_count 10

# the scan ports and the core reset reach the far partitions only with repair, so setup
# is repaired here and the tree starts from a placement that meets
repair_timing -setup

# spare clusters where the logic and its repairs lie, before legalization
set spare_mix $::env(FLOW_ROOT)/flow/mte_top/spares.mix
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
report_checks -path_delay max -format end -group_path_count 20
report_checks -path_delay max -path_group clk -fields {slew capacitance fanout} -digits 1
