# Removal of hold buffers that the extracted wires show to be more than needed
#
# The tree stage pads hold on the placement's wire estimates, and the route
# stage's repair pads again on the global routes. On the extracted wires of
# the routed layout, many of those cells leave far more hold slack than the
# margin: in the top's layout of release 1.1 and of the first 1.2 layouts,
# about 300 of some 800 hold buffers could each go with at least 10 ps of hold
# left at FF. Here each hold buffer (the repair's holdN and the inputs'
# hold_portN) whose removal keeps every path through it at or above the margin
# plus a guard, at every corner loaded, is taken out, and the nets that it
# joined are routed again.
#
# A cell's room is the hold slack at its output less its own delay there.
# Cells that delay the same endpoints are counted as if they stood in series:
# a cell goes only if the delays of all cells taken before it toward any of
# its endpoints, plus its own, stay within the room of each of them. That
# holds whether the paths through them meet or not, since a path that loses
# several of them loses at most their sum. The repair that follows restores
# any endpoint that the rerouted wires still leave under the margin.

proc recovery_is_hold_buffer {inst} {
  return [regexp {^hold(_port)?[0-9]+$} [$inst getName]]
}

# the registers, memories and clock gates that a cell's output reaches through
# combinational cells, and whether it reaches an output port
proc recovery_ends {inst} {
  set ends {}
  set seen [dict create [$inst getName] 1]
  set work [list $inst]
  set port 0
  while {[llength $work]} {
    set at [lindex $work end]
    set work [lrange $work 0 end-1]
    foreach iterm [$at getITerms] {
      if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
        continue
      }
      if {[llength [$net getBTerms]]} {
        set port 1
      }
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} {
          continue
        }
        set next [$sink getInst]
        set master [$next getMaster]
        if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
          lappend ends "[$next getName]/[[$sink getMTerm] getName]"
        } elseif {![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend work $next
        }
      }
    }
  }
  return [list [lsort -unique $ends] $port]
}

# the least delay of a buffer from its input to its output, over both edges
proc recovery_delay {name} {
  set in [get_pins $name/A]
  set out [get_pins $name/Y]
  set delays {}
  foreach edge {rise fall} {
    set a [get_property $in arrival_min_$edge]
    set y [get_property $out arrival_min_$edge]
    if {$a eq "" || $y eq "" || abs($a) > 1e20 || abs($y) > 1e20} {
      return ""
    }
    lappend delays [expr {$y - $a}]
  }
  return [tcl::mathfunc::min {*}$delays]
}

# takes out the hold buffers with room, and routes the joined nets again;
# returns the number taken out
proc recover_hold_buffers {out margin guard top_layer} {
  set design [ord::get_db_block]
  set candidates {}
  set skipped 0
  foreach inst [$design getInsts] {
    if {![recovery_is_hold_buffer $inst]} {
      continue
    }
    set name [$inst getName]
    if {[$inst findITerm A] eq "NULL" || [$inst findITerm Y] eq "NULL"} {
      error "hold recovery: $name has no A and Y pins"
    }
    lassign [recovery_ends $inst] ends port
    if {$port || ![llength $ends]} {
      incr skipped
      continue
    }
    set slack [get_property [get_pins $name/Y] slack_min]
    set delay [recovery_delay $name]
    if {$slack eq "" || $delay eq "" || abs($slack) > 1e20} {
      incr skipped
      continue
    }
    set room [expr {$slack - $margin - $guard}]
    if {$room >= $delay} {
      lappend candidates [list $name $room $delay $ends]
    }
  }

  # most room first; each endpoint keeps the delay already taken toward it and
  # the least room of the cells taken before it
  set used [dict create]
  set least [dict create]
  set chosen {}
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate name room delay ends
    set fits 1
    foreach end $ends {
      set taken [expr {[dict exists $used $end] ? [dict get $used $end] : 0.0}]
      set bound [expr {[dict exists $least $end] ? min($room, [dict get $least $end]) : $room}]
      if {$taken + $delay > $bound} {
        set fits 0
        break
      }
    }
    if {!$fits} {
      continue
    }
    foreach end $ends {
      set taken [expr {[dict exists $used $end] ? [dict get $used $end] : 0.0}]
      dict set used $end [expr {$taken + $delay}]
      dict set least $end [expr {[dict exists $least $end] ? min($room, [dict get $least $end]) : $room}]
    }
    lappend chosen $name
  }
  puts [format "hold recovery: %d hold buffers, %d with room, %d taken out, %d skipped (output ports or no timing)" \
    [llength [lsearch -all -inline -regexp [lmap inst [$design getInsts] { $inst getName }] {^hold(_port)?[0-9]+$}]] \
    [llength $candidates] [llength $chosen] $skipped]
  if {![llength $chosen]} {
    return 0
  }

  # the nets on both sides of each chosen cell; one of them stays, with all
  # of their pins
  set nets {}
  foreach name $chosen {
    set inst [$design findInst $name]
    foreach pin {A Y} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "hold recovery: $name/$pin is not connected"
      }
      dict set nets [$net getName] 1
    }
  }
  global_route -start_incremental
  foreach name $chosen {
    unset_dont_touch [get_cells $name]
  }
  remove_buffers {*}[lmap name $chosen { get_cells $name }]
  # the command keeps a buffer whose load is a kept cell, such as the next
  # cell of an input's hold chain; such a buffer is taken out here: its loads join its
  # input's net, and its own net goes
  set by_hand 0
  foreach name $chosen {
    set inst [$design findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {[llength [$out_net getBTerms]] || [$out_net isSpecial]} {
      error "hold recovery: $name drives a port or a special net"
    }
    set moved {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend moved $iterm
      }
    }
    if {[$out_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$out_net getWire]
    }
    # a load that is itself a kept hold cell is held only for the move
    foreach iterm $moved {
      set load [$iterm getInst]
      set kept [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $in_net
      $load setDoNotTouch $kept
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    incr by_hand
  }
  set rerouted 0
  foreach name $chosen {
    if {[$design findInst $name] ne "NULL"} {
      error "hold recovery: $name is still there"
    }
  }
  foreach net_name [dict keys $nets] {
    set net [$design findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  global_route -end_incremental
  detailed_route_checked $out -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
  puts "hold recovery: [llength $chosen] hold buffers taken out ($by_hand of them by their connections), $rerouted joined nets routed again"
  return [llength $chosen]
}
