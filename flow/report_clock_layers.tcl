set root [file normalize $::env(FLOW_ROOT)]
set block $::env(FLOW_BLOCK)
set layout [file normalize $::env(REPORT_LAYOUT)]
set report_file [file normalize $::env(REPORT_FILE)]
source $root/flow/$block/setup.tcl
source $root/flow/$block/targets.tcl

# the router reaches each pin through the lower layers, so pieces there that
# stay within about two routing cells of a pin of the net are pin access
set pin_reach 1.2

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
read_def $layout
set design [ord::get_db_block]
set dbu [$design getDbUnitsPerMicron]

proc is_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock]} {
        return 1
    }
    return [expr {[[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm GCLK] eq "NULL"}]
}

proc passes_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    if {[$master findMTerm GCLK] ne "NULL"} {
        return [expr {[[$iterm getMTerm] getName] eq "CLK"}]
    }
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

# clock network from each clock port, through buffers, inverters and clock gates
set clock_ports [list clk ring_clk]
set network {}
set frontier {}
foreach name $clock_ports {
    set bterm [$design findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "clock layers: no clock port $name"
        exit 1
    }
    lappend frontier [list [$bterm getNet] $name]
}
while {[llength $frontier] > 0} {
    set next {}
    foreach item $frontier {
        lassign $item net clock
        if {[dict exists $network [$net getName]]} {
            continue
        }
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            if {[is_sink $iterm]} {
                incr sinks
            } elseif {[passes_clock $iterm]} {
                set output [[$iterm getInst] getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend next [list [$output getNet] $clock]
                }
            }
        }
        dict set network [$net getName] [list $clock $sinks [llength [$net getITerms]]]
    }
    set frontier $next
}
set upper {}
set reach [expr {round($pin_reach * $dbu)}]
dict for {name info} $network {
    if {[lindex $info 1] != 0} {
        continue
    }
    dict set upper $name $info
    set net [$design findNet $name]
    set boxes {}
    foreach pin [concat [$net getITerms] [$net getBTerms]] {
        set box [$pin getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set pin_boxes($name) $boxes
}

proc near_pin {name x y} {
    foreach box $::pin_boxes($name) {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 1
        }
    }
    return 0
}

# routed pieces of those nets, read from the layout text since odb keeps them encoded
lassign $target(clock_layers) low high
set tech [ord::get_db_tech]
set low_level [[$tech findLayer $low] getRoutingLevel]
set high_level [[$tech findLayer $high] getRoutingLevel]
proc add_length {table name layer length} {
    upvar #0 $table lengths
    if {[dict exists $lengths $name,$layer]} {
        set length [expr {[dict get $lengths $name,$layer] + $length}]
    }
    dict set lengths $name,$layer $length
}
set lengths {}
set away {}
set pieces {}
set def_in [open $layout]
set in_nets 0
set current ""
while {[gets $def_in line] >= 0} {
    if {[regexp {^NETS } $line]} {
        set in_nets 1
        continue
    } elseif {[regexp {^END NETS} $line]} {
        break
    }
    if {!$in_nets} {
        continue
    }
    if {[regexp {^\s*-\s+(\S+)} $line -> raw]} {
        set name [string map {\\ {}} $raw]
        set current [expr {[dict exists $upper $name] ? $name : ""}]
    }
    if {$current eq "" || ![regexp {(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)\s+(.*)$} $line -> layer rest]} {
        continue
    }
    regsub {(RECT|VIRTUAL).*$} $rest {} rest
    set points [regexp -all -inline {\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)} $rest]
    set last_x ""
    foreach {all x y} $points {
        if {$x eq "*"} { set x $last_x }
        if {$y eq "*"} { set y $last_y }
        if {$last_x ne ""} {
            set length [expr {double(abs($x - $last_x) + abs($y - $last_y)) / $dbu}]
            add_length lengths $current $layer $length
            set level [[$tech findLayer $layer] getRoutingLevel]
            set outside [expr {$level < $low_level || $level > $high_level}]
            if {$outside && (![near_pin $current $x $y] || ![near_pin $current $last_x $last_y])} {
                add_length away $current $layer $length
                dict lappend pieces $current [format "%s %.2f um from (%.3f %.3f) to (%.3f %.3f)" $layer $length \
                    [expr {double($last_x) / $dbu}] [expr {double($last_y) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            }
        }
        set last_x $x
        set last_y $y
    }
}
close $def_in

# listing
set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend layers [$layer getName]
    }
}
set report [open $report_file w]
puts $report "Clock nets above the leaf buffers of $block"
puts $report "layout $layout"
puts $report "allowed layers $low to $high; pieces within $pin_reach um of a pin of the net count as pin access on any layer"
puts $report ""
puts $report [format "%-40s %-9s %6s  %-40s %s" net clock pins "wire by layer (um)" verdict]
set faults 0
set unrouted 0
foreach name [lsort [dict keys $upper]] {
    lassign [dict get $upper $name] clock sinks pins
    set used {}
    set wrong {}
    foreach layer $layers {
        if {![dict exists $lengths $name,$layer]} {
            continue
        }
        lappend used [format "%s %.2f" $layer [dict get $lengths $name,$layer]]
        if {[dict exists $away $name,$layer]} {
            lappend wrong [format "%s %.2f" $layer [dict get $away $name,$layer]]
        }
    }
    set verdict ok
    if {[llength $wrong] > 0} {
        set verdict "FAIL [join $wrong {, }] um away from pins"
    }
    if {[llength $used] == 0} {
        set verdict "FAIL not routed"
        incr unrouted
    }
    puts $report [format "%-40s %-9s %6d  %-40s %s" $name $clock $pins [join $used ", "] $verdict]
    if {$verdict ne "ok"} {
        incr faults
    }
    if {[string match "FAIL M*" $verdict]} {
        foreach piece [lrange [dict get $pieces $name] 0 4] {
            puts $report "    $piece"
        }
    }
}
puts $report ""
puts $report "[dict size $upper] nets above the leaf buffers of [dict size $network] clock nets, $faults failed"
close $report

puts "clock layers: [dict size $upper] nets above the leaf buffers of [dict size $network] clock nets, $unrouted unrouted, $faults failed, in $report_file"
if {[dict size $upper] == 0} {
    puts "clock layers: no clock net above the leaf buffers, so the layout has no clock tree to judge"
    exit 1
}
if {$faults > 0} {
    exit 1
}
