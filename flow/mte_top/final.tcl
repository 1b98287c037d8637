source $::env(FLOW_ROOT)/flow/mte_top/targets.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# wire segments of a net as {layer microns}
proc wire_segments {net} {
  set segments {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $segments
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last {}
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$code in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$code in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
        lappend segments [list $layer [expr {$length / double($::dbu)}]]
      }
      set last $point
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $segments
}

# clock nets above the leaf buffers reach only buffers and clock gates, and must
# run on M6 and M7; below M6 they may only drop to their pins, so a segment
# there longer than 5 um stops the stage
set trunks 0
set upper 0.0
set lower 0.0
set stray {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && [$net getName] ni {clk ring_clk}} {
    continue
  }
  set sinks 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      incr buffers
    } elseif {[$master findMTerm GCLK] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      incr buffers
    } else {
      incr sinks
    }
  }
  if {$sinks || !$buffers} {
    continue
  }
  incr trunks
  foreach segment [wire_segments $net] {
    lassign $segment layer length
    if {$layer in $target(clock_layers)} {
      set upper [expr {$upper + $length}]
    } else {
      set lower [expr {$lower + $length}]
      if {$length > 5.0} {
        lappend stray [format "%s %s %.2f um" [$net getName] $layer $length]
      }
    }
  }
}
puts [format "clock trunks: %d nets, %.0f um on %s, %.1f um of pin stubs below" $trunks $upper [join $target(clock_layers) " and "] $lower]
foreach line $stray {
  puts "clock trunk off [join $target(clock_layers) " and "]: $line"
}
if {[llength $stray]} {
  error "[llength $stray] clock trunk segments run below [lindex $target(clock_layers) 0] for over 5 um"
}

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
