set root [file normalize $::env(FLOW_ROOT)]
set block $::env(FLOW_BLOCK)
set layout $root/build/$block/place/place.def
if {[info exists ::env(CHECK_DEF)]} {
  set layout [file normalize $::env(CHECK_DEF)]
}
source $root/flow/$block/setup.tcl
source $root/flow/$block/targets.tcl

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
  read_lef $file
}
read_def $layout

set design [ord::get_db_block]
set dbu [$design getDbUnitsPerMicron]
set failures 0

proc verdict {ok what} {
  if {$ok} {
    puts "ok    $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

# outline and utilization
set die [$design getDieArea]
set core [$design getCoreArea]
verdict [expr {abs([microns [$die dx]] - $target(die_width)) < 0.001 && abs([microns [$die dy]] - $target(die_height)) < 0.001}] \
  "die [microns [$die dx]] x [microns [$die dy]] um, target $target(die_width) x $target(die_height)"

# a polygon die: its corners, and a core that is the outline less its inset
set core_area [expr {double([$core dx]) * [$core dy]}]
if {[info exists target(outline)]} {
  set corners {}
  set points [[$design getDieAreaPolygon] getPoints]
  for {set i 0} {$i < [$points size]} {incr i} {
    set point [$points get $i]
    lappend corners [microns [$point getX]] [microns [$point getY]]
  }
  if {[lrange $corners 0 1] eq [lrange $corners end-1 end]} {
    set corners [lrange $corners 0 end-2]
  }
  set planned {}
  foreach value $target(outline) {
    lappend planned [format %.3f $value]
  }
  set same [expr {[llength $corners] == [llength $planned]}]
  foreach {x y} $planned {
    set found 0
    foreach {cx cy} $corners {
      if {$cx == $x && $cy == $y} {
        set found 1
      }
    }
    set same [expr {$same && $found}]
  }
  verdict $same "outline corners $corners, target $planned"
  set area 0.0
  set perimeter 0.0
  set count [expr {[llength $target(outline)] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    lassign [lrange $target(outline) [expr {2 * $i}] [expr {2 * $i + 1}]] x0 y0
    lassign [lrange $target(outline) [expr {2 * $j}] [expr {2 * $j + 1}]] x1 y1
    set area [expr {$area + $x0 * $y1 - $x1 * $y0}]
    set perimeter [expr {$perimeter + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  # a rectilinear outline has four more convex corners than concave ones
  set inset $target(core_inset)
  set core_area [expr {(abs($area) / 2 - $perimeter * $inset + 4 * $inset * $inset) * $dbu * $dbu}]
}

set counted 0.0
set macros {}
foreach inst [$design getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set counted [expr {$counted + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $counted / $core_area}]
verdict [expr {$utilization >= $target(utilization_min) && $utilization <= $target(utilization_max)}] \
  [format "utilization %.1f%%, target %.1f%% within %.1f to %.1f" $utilization $target(utilization) $target(utilization_min) $target(utilization_max)]

# macros
foreach {master count} $target(macro_count) {
  set found 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq $master} {
      incr found
    }
  }
  verdict [expr {$found == $count}] "$found of $count $master"
}
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set halo [expr {round($target(halo) * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  verdict [expr {[$inst getOrient] in $target(macro_orients)}] "$name oriented [$inst getOrient]"
  verdict [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0 && [$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "$name fixed on the manufacturing grid"
  verdict [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
    "$name inside the core"
  foreach other $macros {
    set next [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] &&
        [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      verdict 0 "$name overlaps [$other getName]"
    }
  }
}

# planned places, where the block names them by column and row
if {[info exists target(partitions)]} {
  foreach {name column row orient} $target(partitions) {
    set inst [$design findInst $name]
    lassign [$inst getLocation] x y
    set x [microns $x]
    set y [microns $y]
    set planned_x [lindex $target(columns) $column]
    set planned_y [lindex $target(rows) $row]
    verdict [expr {[$inst getOrient] eq $orient && abs($x - $planned_x) < 0.05 && abs($y - $planned_y) < 0.05}] \
      "$name at ($x, $y) [$inst getOrient], target ([format %.3f $planned_x], [format %.3f $planned_y]) $orient"
  }
}

# keep-outs
set intruders 0
foreach inst [$design getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      if {$intruders < 5} {
        puts "      [$inst getName] lies within the halo of [$macro getName]"
      }
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] "$intruders cells within $target(halo) um of a macro"

# pin sides
proc side_of {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[info exists ::target(notch_x)]} {
    set notch_x [expr {round($::target(notch_x) * $::dbu)}]
    set notch_y [expr {round($::target(notch_y) * $::dbu)}]
    set setback 0
    if {[info exists ::target(notch_setback)]} {
      set setback [expr {round($::target(notch_setback) * $::dbu)}]
    }
    set below [expr {$notch_y - [$box yMax]}]
    set beside [expr {$notch_x - [$box xMax]}]
    if {$below >= 0 && $below <= $setback && [$box xMin] >= $notch_x} { return notch_south }
    if {$beside >= 0 && $beside <= $setback && [$box yMin] >= $notch_y} { return notch_west }
  }
  return inside
}
set sided {}
foreach side {north south east west notch_south notch_west} {
  if {![info exists target(pins,$side)]} {
    continue
  }
  set wrong {}
  foreach bterm [$design getBTerms] {
    set name [$bterm getName]
    foreach pattern $target(pins,$side) {
      if {$pattern eq $name || [string match $pattern $name]} {
        dict set sided $name $side
        if {[side_of $bterm] ne $side} {
          lappend wrong "$name ([side_of $bterm])"
        }
      }
    }
  }
  verdict [expr {[llength $wrong] == 0}] "pins on the $side edge [lrange $wrong 0 4]"
}
set unsided {}
foreach bterm [$design getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $sided [$bterm getName]]} {
    lappend unsided [$bterm getName]
  }
}
verdict [expr {[llength $unsided] == 0}] "every signal pin has a side [lrange $unsided 0 4]"

# layers
set routing_in [open $routing_file]
regexp {set_routing_layers\s+-signal\s+(\S+)-(\S+)\s+-clock\s+(\S+)-(\S+)} [read $routing_in] -> signal_low signal_high clock_low clock_high
close $routing_in
set tech [ord::get_db_tech]
proc level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}
lassign $target(signal_layers) low high
verdict [expr {[level $signal_low] >= [level $low] && [level $signal_high] <= [level $high]}] \
  "signal layers $signal_low-$signal_high within $low-$high"
lassign $target(clock_layers) low high
verdict [expr {[level $clock_low] >= [level $low] && [level $clock_high] <= [level $high]}] \
  "clock layers $clock_low-$clock_high within $low-$high"
set highest 0
foreach bterm [$design getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        verdict [expr {[[$box getTechLayer] getName] eq $target(supply_layer)}] \
          "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
        break
      } elseif {$level > $highest} {
        set highest $level
      }
    }
  }
}
verdict [expr {$highest <= [level [lindex $target(signal_layers) 1]]}] "signal pins up to level $highest"
set wired_high 0
foreach net [$design getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > [level $target(supply_layer)]} {
        incr wired_high
      }
    }
  }
}
verdict [expr {$wired_high == 0}] "$wired_high supply shapes above $target(supply_layer)"

# routed signal wires, read from the layout text since odb keeps them encoded
set layers_above {}
foreach layer [$tech getLayers] {
  if {[$layer getRoutingLevel] > [level [lindex $target(signal_layers) 1]]} {
    lappend layers_above [$layer getName]
  }
}
set def_in [open $layout]
set in_nets 0
set wires_above 0
while {[gets $def_in line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    set in_nets 0
  } elseif {$in_nets && [regexp {(ROUTED|NEW)\s+(\S+)} $line -> kind layer] && $layer in $layers_above} {
    incr wires_above
  }
}
close $def_in
verdict [expr {$wires_above == 0}] "$wires_above signal wire pieces above [lindex $target(signal_layers) 1]"

# scan chains
proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL" &&
                ([$master findMTerm QN] ne "NULL" || [$master findMTerm Q] ne "NULL")}]
}

proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# loads of a chain net, through buffers and inverters that repair may add
proc chain_loads {net} {
  set scan_inputs {}
  set ports {}
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend ports [$bterm getName]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set name [[$iterm getMTerm] getName]
        if {$name eq "SI"} {
          lappend scan_inputs [$iterm getInst]
        } elseif {[is_repeater [[$iterm getInst] getMaster]]} {
          set output [[$iterm getInst] getFirstOutput]
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [list $scan_inputs $ports]
}

# flops that a first stage reaches through at most three gates
proc fed_flops {first} {
  set found {}
  set frontier [list [[$first findITerm QN] getNet]]
  for {set level 0} {$level < 3 && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || $inst eq $first} {
          continue
        }
        if {[is_flop $inst]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            lappend found [$inst getName]
          }
        } elseif {[$inst getFirstOutput] ne "NULL" && [[$inst getFirstOutput] getNet] ne "NULL"} {
          lappend next [[$inst getFirstOutput] getNet]
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $found]
}

# spare flops stay off the chains, with clock, enable and scan input tied
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}
set flops {}
set spares 0
set untied {}
foreach inst [$design getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  if {[string match spare_c* [$inst getName]]} {
    incr spares
    foreach pin {CLK SE SI} {
      if {![tied [$inst findITerm $pin]]} {
        lappend untied [$inst getName]/$pin
      }
    }
    continue
  }
  dict set flops [$inst getName] [clock_root [$inst findITerm CLK]]
}
verdict [expr {[llength $untied] == 0}] "$spares spare flops off the chains, [llength $untied] of their clock, enable and scan pins untied [lrange $untied 0 2]"
set on_chain {}
foreach {index clock} $target(chains) {
  set port [$design findBTerm "scan_in\[$index\]"]
  set net [$port getNet]
  set length 0
  set foreign 0
  set last ""
  set ended ""
  set split_synchronizers 0
  while {$net ne "NULL" && $length <= [dict size $flops]} {
    lassign [chain_loads $net] scan_inputs ports
    if {[llength $scan_inputs] + [llength $ports] != 1} {
      puts "      chain $index branches or stops after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
      break
    }
    if {[llength $ports] == 1} {
      set ended [lindex $ports 0]
      break
    }
    if {$last ne "" && [string match {*[./]meta*} [$last getName]]} {
      set fed [fed_flops $last]
      if {$fed ne [list [[lindex $scan_inputs 0] getName]]} {
        incr split_synchronizers
        puts "      [$last getName] feeds [lrange $fed 0 2] and the chain"
      }
    }
    set last [lindex $scan_inputs 0]
    if {[dict exists $on_chain [$last getName]]} {
      puts "      chain $index meets [$last getName] twice"
      break
    }
    dict set on_chain [$last getName] $index
    if {[dict get $flops [$last getName]] ne $clock} {
      incr foreign
    }
    incr length
    set net [[$last findITerm QN] getNet]
  }
  verdict [expr {$ended eq "scan_out\[$index\]"}] "chain $index runs from scan_in\[$index\] to [expr {$ended eq {} ? {nowhere} : $ended}], $length flops"
  verdict [expr {$foreign == 0}] "chain $index stays on $clock, $foreign flops of other clocks"
  verdict [expr {$last eq "" || ![string match {*[./]meta*} [$last getName]]}] "chain $index does not end on a synchronizer's first stage"
  verdict [expr {$split_synchronizers == 0}] "chain $index goes from each synchronizer's first stage to its second"
}
set missing {}
dict for {name clock} $flops {
  if {![dict exists $on_chain $name]} {
    lappend missing $name
  }
}
verdict [expr {[llength $missing] == 0}] "[expr {[dict size $flops] - [llength $missing]}] of [dict size $flops] flops on a chain [lrange $missing 0 2]"

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
