# output ports that share their net with the block's own logic
#
# A block's timing view states each input's setup and hold against the clock
# pin and each output's delay against its load. Where an output port's net
# also feeds gates inside the block, the router's timing-model writer was seen
# to add 9 to 20 ps to the setup arcs of the inputs whose paths pass such a
# gate (the top's replay_valid[0] and [1] and ring_req_valid, whose paths
# meet replay_ready[0] and [1] and ring_req_ready); with a buffer between each
# output port and the logic, the view equals the router's own timing at every
# input. The buffer also keeps the chip's load on a pin out of the block's
# internal paths. The partition's 30 such outputs leave its view unchanged,
# since no input's path meets them.
proc shared_output_ports {design} {
  set shared {}
  foreach bterm [$design getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 1} {
      lappend shared [$bterm getName]
    }
  }
  return $shared
}

# fails the stage while any output port shares its net
proc check_isolated_outputs {design} {
  set shared [shared_output_ports $design]
  puts "output ports sharing their net with the logic: [llength $shared] [lrange $shared 0 9]"
  if {[llength $shared] > 0} {
    error "[llength $shared] output ports share their net with the logic"
  }
}

# gives each shared output port a buffer of its own at its pin: the driver and
# the logic move to a new net, which the buffer joins, and the port keeps its
# net, now from the buffer alone. Only the new buffers are placed; both nets
# lose their wires, for the router to lay again. Returns the nets to route.
proc isolate_output_ports {design master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set dbu [$design getDbUnitsPerMicron]
  set core [$design getCoreArea]
  set width [$master getWidth]
  set height [$master getHeight]
  set nets {}
  set index 0
  foreach name [shared_output_ports $design] {
    set bterm [$design findBTerm $name]
    set net [$bterm getNet]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - $height)}]
    while {[$design findInst "port_buffer_$index"] ne "NULL" || [$design findNet "port_logic_$index"] ne "NULL"} {
      incr index
    }
    set logic_net [odb::dbNet_create $design "port_logic_$index"]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $logic_net
    }
    set buffer [odb::dbInst_create $design $master "port_buffer_$index"]
    [$buffer findITerm A] connect $logic_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "port buffer %s for %s at %.2f %.2f um" [$buffer getName] $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    lappend nets $logic_net $net
  }
  return $nets
}
