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

# hold delay for the inputs, on each input's own net, or past the setup paths
# that it carries
#
# An input's hold is judged from the port reference's early clock to each
# capturing register's late clock, and no common clock path is credited
# against a port, so the derates of the whole tree (about 70 ps at SS on the
# top's 480 ps) fall on every input path. Repair pads each endpoint where it
# stands: a replay bit took a chain before each of its two registers, and
# the skid buffer's enable, which the valid bit drives, took chains in
# several places, each sized for the shortest branch below it.
# Here the ends that an input reaches through up to eight cells, and whose
# worst hold path starts at that input, take their delay where setup has
# more room: those whose setup slack is no larger than that of the input's
# own net (behind the first buffer or inverter that the port meets) share
# one chain on that net, and the others take one at their own pin. Nets go
# first, then the ends that they leave short. Each step adds the kit's delay
# cell where more than big_gap is missing, and a buffer otherwise: HB4xp67,
# which the repairs may not use (its drive is weak), gives 34 ps at FF and
# 62 at SS, as much as three BUFx2, for 1.4 times the area. cells pairs each
# with its delay at SS with some wire, which setup slack must keep above the
# floor. The cells are named hold_port and kept from then on, and
# the hold-buffer report counts them with the repair's own.
proc pad_cell {cells big_gap margin hold} {
  return [expr {$margin - $hold > $big_gap ? [lindex $cells 0] : [lindex $cells 2]}]
}

proc pad_cost {cells cell} {
  return [lindex $cells [expr {[lsearch -exact $cells $cell] + 1}]]
}

proc pad_loads {design net_name} {
  set loads {}
  foreach iterm [[$design findNet $net_name] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

# the register and macro pins that a net reaches through combinational cells
proc pad_endpoints {net depth} {
  set found {}
  set work [list [list $net 0]]
  set seen {}
  while {[llength $work]} {
    lassign [lindex $work 0] at level
    set work [lrange $work 1 end]
    foreach iterm [$at getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
        dict set found "[$inst getName]/[[$iterm getMTerm] getName]" 1
      } elseif {$level < $depth && ![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend work [list [$output getNet] [expr {$level + 1}]]
        }
      }
    }
  }
  return [lmap name [dict keys $found] { get_pins $name }]
}

# the ends under the margin whose worst hold path starts at the port
proc pad_ends_of {port ends margin} {
  set owned {}
  foreach end $ends {
    if {[get_property $end slack_min] >= $margin} {
      continue
    }
    set path_end [lindex [find_timing_paths -to $end -path_delay min -group_path_count 1] 0]
    if {$path_end ne "" && [get_full_name [lindex [[$path_end path] pins] end]] eq $port} {
      lappend owned $end
    }
  }
  return $owned
}

proc pad_worst_hold {ends} {
  set worst 1e30
  foreach end $ends {
    set worst [expr {min($worst, [get_property $end slack_min])}]
  }
  return $worst
}

proc pad_input_hold {design cells big_gap margin net_floor end_floor} {
  set added {}
  set on_nets 0
  set at_ends 0
  set inputs {}
  foreach bterm [$design getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk ring_clk scan_en} || [$bterm getNet] eq "NULL"} {
      continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
      set first [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$first getMaster] getName]]} {
        continue
      }
      set output [$first getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend inputs [list [$bterm getName] [$output getNet] [get_pins [$first getName]/[[$output getMTerm] getName]]]
      }
    }
  }

  # the input's own net, for the ends whose setup slack is no larger
  set owned {}
  foreach input $inputs {
    lassign $input port net pin
    set net_name [$net getName]
    set ends [pad_ends_of $port [pad_endpoints $net 8] $margin]
    dict set owned $port $ends
    set net_setup [get_property $pin slack_max]
    set shared [lmap end $ends { expr {[get_property $end slack_max] <= $net_setup ? $end : [continue]} }]
    set hold [pad_worst_hold $shared]
    while {[llength $shared] && $hold < $margin} {
      set cell [pad_cell $cells $big_gap $margin $hold]
      if {[get_property $pin slack_max] - [pad_cost $cells $cell] < $net_floor} {
        break
      }
      lappend added [insert_buffer -buffer_cell $cell -load_pins [pad_loads $design $net_name] -buffer_name hold_port -net_name hold_port]
      incr on_nets
      set before $hold
      set hold [pad_worst_hold $shared]
      if {$hold <= $before} {
        break
      }
    }
  }

  # each end that is still short, at its own pin
  dict for {port ends} $owned {
    foreach end $ends {
      for {set step 0} {$step < 16} {incr step} {
        set hold [get_property $end slack_min]
        set cell [pad_cell $cells $big_gap $margin $hold]
        if {$hold >= $margin || [get_property $end slack_max] - [pad_cost $cells $cell] < $end_floor} {
          break
        }
        lappend added [insert_buffer -buffer_cell $cell -load_pins [list $end] -buffer_name hold_port -net_name hold_port]
        incr at_ends
      }
    }
  }
  foreach inst $added {
    set_dont_touch $inst
  }
  puts "input hold delay: [llength $added] cells, $on_nets on the inputs' own nets and $at_ends before single ends"
}
