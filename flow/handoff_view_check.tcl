set root [file normalize $::env(FLOW_ROOT)]
set block $::env(FLOW_BLOCK)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
# the view reads at most this much more slack than the layout, or less
set optimism $::env(VIEW_OPTIMISM)
set pessimism $::env(VIEW_PESSIMISM)
set out [file normalize $::env(VIEW_OUT)]
file mkdir $out
set ::env(FLOW_CORNERS) $corner
source $root/flow/$block/setup.tcl

# the view alone, with the kit's libraries for the port drivers and for the
# derates that the constraints set on the SRAMs, but no view of another level
read_lef $tech_lef
foreach file $cell_lefs {
    read_lef $file
}
read_lef $::env(VIEW_LEF)
foreach file [lsearch -all -inline -glob $libraries($corner) $kit/*] {
    read_liberty $file
}
read_liberty $::env(VIEW_LIB)

# ports of the netlist, bit by bit; the declarations stand ahead of the
# first wire, so the rest of the netlist is not read
set netlist_in [open $::env(VIEW_NETLIST)]
set body ""
set inside 0
while {[gets $netlist_in line] >= 0} {
    if {[regexp "^module $block\\M" $line]} {
        set inside 1
    } elseif {$inside && [regexp {^\s*(wire|[A-Za-z_]\S*\s+\S+\s*\()} $line] && ![regexp {^\s*(input|output|inout)\M} $line]} {
        break
    }
    if {$inside} {
        append body $line "\n"
    }
}
close $netlist_in
if {!$inside} {
    puts "view check: no module $block in $::env(VIEW_NETLIST)"
    exit 1
}
set ports {}
foreach {all direction msb lsb name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $body] {
    if {$msb eq ""} {
        lappend ports $name $direction
    } else {
        for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
            lappend ports "$name\[$bit\]" $direction
        }
    }
}

# a wrapper whose ports go straight to the view's pins
set wrapper ${block}_view
set wrapper_file $out/$wrapper.v
set wrapper_out [open $wrapper_file w]
set names {}
set declarations {}
set connections {}
foreach {all direction msb lsb name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $body] {
    lappend names $name
    lappend declarations [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
    lappend connections "    .$name\($name\)"
}
puts $wrapper_out "module $wrapper ([join $names {, }]);"
puts $wrapper_out [join $declarations "\n"]
puts $wrapper_out "  $block u_view (\n[join $connections ",\n"]\n  );"
puts $wrapper_out "endmodule"
close $wrapper_out
read_verilog $wrapper_file
link_design $wrapper

set report [open $out/view_${mode}_$corner.txt w]
puts $report "Views of $block read back, mode $mode, corner $corner"
puts $report "LEF $::env(VIEW_LEF)"
puts $report "Liberty $::env(VIEW_LIB)"
puts $report "SDC $::env(VIEW_SDC)"
puts $report "netlist $::env(VIEW_NETLIST), [expr {[llength $ports] / 2}] ports"
puts $report ""

# every port has its LEF pin and its Liberty timing arcs
set master [[ord::get_db] findMaster $block]
set arcs {}
foreach edge [concat {*}[get_timing_edges -of_objects [get_cells u_view]]] {
    foreach pin [list [$edge from_pin] [$edge to_pin]] {
        dict incr arcs [string range [get_full_name $pin] [string length u_view/] end]
    }
}
set no_pin {}
set no_arc {}
foreach {name direction} $ports {
    if {$master eq "NULL" || [$master findMTerm $name] eq "NULL"} {
        lappend no_pin $name
    }
    if {![dict exists $arcs $name]} {
        lappend no_arc $name
    }
}
puts $report "ports without a LEF pin: [llength $no_pin] [lrange $no_pin 0 9]"
puts $report "ports without a Liberty timing arc: [llength $no_arc] [lrange $no_arc 0 9]"

# the hand-off constraints count port delays from a register's clock pin,
# which the view hides; that register's arrival, read from the full layout,
# is added to input and taken from output delays
set ports_in [open $::env(VIEW_PORTS)]
set reference {}
set layout_slack {}
set unparsed {}
foreach line [split [read $ports_in] "\n"] {
    if {[regexp {^reference (\S+) \S+ (\S+) (\S+)$} $line -> clock early late]} {
        dict set reference $clock min $early
        dict set reference $clock max $late
    } elseif {[regexp {^port (\S+) (\S+) (\S+) (\S+)} $line -> name direction setup hold]} {
        dict set layout_slack $name [list $setup $hold]
    } elseif {[string trim $line] ne ""} {
        lappend unparsed $line
    }
}
close $ports_in
set sdc_in [open $::env(VIEW_SDC)]
set view_sdc $out/view_${mode}_$corner.sdc
set sdc_out [open $view_sdc w]
set delayed {}
foreach line [split [read $sdc_in] "\n"] {
    if {[regexp {^set_(?:input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} $line -> name]} {
        dict set delayed $name 1
    }
    if {[regexp {^current_design } $line]} {
        continue
    }
    if {[regexp {^set_(input|output)_delay (\S+) (.*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$} $line -> direction delay front back]} {
        regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $front -> clock
        set sides [regexp -all -inline {\-(?:min|max)\M} $front]
        if {[llength $sides] == 0} {
            set sides {-min -max}
            set front "$front -add_delay"
        }
        foreach side $sides {
            set arrival [dict get $reference $clock [string range $side 1 end]]
            set shifted [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
            set rest [regsub -all {\-(?:min|max)\M} $front ""]
            puts $sdc_out "set_${direction}_delay $shifted $rest $side$back"
        }
        continue
    }
    puts $sdc_out $line
}
close $sdc_out
read_sdc $view_sdc

# port slacks of the view against those of the full layout
puts $report ""
puts $report "port slacks in ps, full layout against view, the view at most $optimism ps above or $pessimism ps below"
puts $report ""
puts $report [format "%-24s %-6s %9s %9s %7s %9s %9s %7s" Port Side "setup" "view" diff "hold" "view" diff]
set compared 0
set exempt {}
set untimed {}
set over {}
set missing {}
set lowest 0.0
set highest 0.0
set lines {}
# the layout's report leaves out only the clock ports
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set unreported {}
foreach {name direction} $ports {
    if {![dict exists $layout_slack $name]} {
        if {$name ni $clock_ports} {
            lappend unreported $name
        }
        continue
    }
    if {![dict exists $delayed $name]} {
        lappend exempt $name
        continue
    }
    set row [list $name $direction]
    set port [get_ports $name]
    foreach side {max min} layout [dict get $layout_slack $name] {
        set slack [get_property $port slack_$side]
        set view [expr {$slack < 1e20 ? [format "%.2f" $slack] : "--"}]
        if {$layout eq "--" && $view eq "--"} {
            lappend row -- -- --
            continue
        }
        if {$layout eq "--"} {
            lappend untimed "$name $side"
            lappend row $layout $view ?
            continue
        }
        if {$view eq "--"} {
            lappend missing "$name $side"
            lappend row $layout $view ?
            continue
        }
        set difference [expr {$view - $layout}]
        incr compared
        set lowest [expr {min($lowest, $difference)}]
        set highest [expr {max($highest, $difference)}]
        if {$difference > $optimism || $difference < -$pessimism} {
            lappend over "$name $side"
        }
        lappend row $layout $view [format "%+.2f" $difference]
    }
    lappend lines [format "%-24s %-6s %9s %9s %7s %9s %9s %7s" {*}$row]
}
puts $report [join $lines "\n"]
puts $report ""
puts $report "not compared, since no port delay is set and a view cannot hold a path delay that ignores the clock latency: $exempt"
puts $report [format "%d slacks compared, differences from %+.2f to %+.2f ps, %d outside, %d timed in the layout and not in the view" \
    $compared $lowest $highest [llength $over] [llength $missing]]
foreach item [lrange [concat $over $missing] 0 19] {
    puts $report "    $item"
}

# in shift mode the layout's timer passes no edge through a clock gate whose
# test enable is held high, so the registers behind it are untimed there,
# while the view was written with the enable free; sign-off times them
puts $report "timed in the view and not in the layout: [llength $untimed] $untimed"

puts $report "lines of the layout's port report not read: [llength $unparsed] [lrange $unparsed 0 4]"
puts $report "ports not in the layout's port report, clocks aside: [llength $unreported] [lrange $unreported 0 9]"

set faults [expr {[llength $no_pin] + [llength $no_arc] + [llength $over] + [llength $missing] + [llength $unparsed] + [llength $unreported]}]
if {$compared == 0} {
    incr faults
}
set verdict [expr {$faults == 0 ? "PASS" : "FAIL"}]
set summary [format "%s %d ports, %d without LEF pin, %d without Liberty arc, %d slacks compared, view minus layout %+.2f to %+.2f ps, %d outside %+g to %+g ps, %d untimed in the view, %d untimed in the layout, %d report lines not read, %d ports not reported" \
    $verdict [expr {[llength $ports] / 2}] [llength $no_pin] [llength $no_arc] $compared $lowest $highest [llength $over] -$pessimism $optimism [llength $missing] [llength $untimed] [llength $unparsed] [llength $unreported]]
puts $report $summary
close $report
puts "view check: $block $mode $corner $summary"
if {$faults > 0} {
    exit 1
}
