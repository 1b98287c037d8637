# wire segments of a net as {layer microns}
proc wire_segments {net} {
  set segments {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $segments
  }
  set dbu [[$net getBlock] getDbUnitsPerMicron]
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
        lappend segments [list $layer [expr {$length / double($dbu)}]]
      }
      set last $point
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $segments
}

# clock nets above the leaf buffers, which reach only buffers and the clock pins
# of clock gates, run on the given layers; below them a segment longer than
# stub_limit um stops the stage
proc check_trunk_layers {layers stub_limit} {
  set trunks 0
  set upper 0.0
  set lower 0.0
  set stray {}
  foreach net [[ord::get_db_block] getNets] {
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
      if {$layer in $layers} {
        set upper [expr {$upper + $length}]
      } else {
        set lower [expr {$lower + $length}]
        if {$length > $stub_limit} {
          lappend stray [format "%s %s %.2f um" [$net getName] $layer $length]
        }
      }
    }
  }
  set names [join $layers " and "]
  puts [format "clock trunks: %d nets, %.0f um on %s, %.1f um of pin stubs below" $trunks $upper $names $lower]
  foreach line $stray {
    puts "clock trunk off $names: $line"
  }
  if {[llength $stray]} {
    error "[llength $stray] clock trunk segments run below [lindex $layers 0] for over $stub_limit um"
  }
}
