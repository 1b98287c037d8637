set root [file normalize $::env(FLOW_ROOT)]
set corner $::env(LEVEL_CORNER)
set partition $::env(LEVEL_PARTITION)
set report_file [file normalize $::env(LEVEL_REPORT)]
set ::env(FLOW_CORNERS) $corner
source $root/flow/mte_top/setup.tcl

# the kit and the partition's hand-off views in place of those of the build
read_lef $tech_lef
foreach file [concat $cell_lefs [lsearch -all -inline -not -glob $macro_lefs *$partition*]] {
    read_lef $file
}
read_lef $::env(LEVEL_LEF)
foreach file [lsearch -all -inline -not -glob $libraries($corner) *$partition*] {
    read_liberty $file
}
read_liberty $::env(LEVEL_LIB)
read_verilog $::env(LEVEL_NETLIST)
link_design mte_top

set design [ord::get_db_block]
set master [[ord::get_db] findMaster $partition]
set instances {}
foreach inst [$design getInsts] {
    if {[$inst getMaster] eq $master} {
        lappend instances $inst
    }
}

# every signal pin of the abstract is a Liberty port with timing arcs, and
# every Liberty port a pin of the abstract
set lef_pins {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        lappend lef_pins [$mterm getName]
    }
}
# the Liberty view is read as text, so that a port that the abstract lacks
# still shows; bus members stand as pins of their own
set lib_in [open $::env(LEVEL_LIB)]
set lib_pins {}
set arcs {}
set name ""
foreach line [split [read $lib_in] "\n"] {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        lappend lib_pins $name
    } elseif {$name ne "" && [regexp {^\s*timing\s*\(} $line]} {
        dict incr arcs $name
    }
}
close $lib_in
set no_lib [lmap name $lef_pins {expr {$name in $lib_pins ? [continue] : $name}}]
set no_lef [lmap name $lib_pins {expr {$name in $lef_pins ? [continue] : $name}}]
set no_arc [lmap name $lib_pins {expr {[dict exists $arcs $name] ? [continue] : $name}}]

# every pin of every copy is joined to a net of the top
set open_pins {}
foreach inst $instances {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK} && [$iterm getNet] eq "NULL"} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}

set faults [expr {[llength $no_lib] + [llength $no_lef] + [llength $no_arc] + [llength $open_pins]}]
if {[llength $instances] == 0} {
    incr faults
}
set verdict [expr {$faults == 0 ? "PASS" : "FAIL"}]
set summary [format "%s %d copies of %s, %d abstract pins, %d Liberty ports, %d pins without a Liberty port, %d ports without a pin, %d ports without timing arcs, %d open pins" \
    $verdict [llength $instances] $partition [llength $lef_pins] [llength $lib_pins] [llength $no_lib] [llength $no_lef] [llength $no_arc] [llength $open_pins]]
set report [open $report_file w]
puts $report "Views of $partition read into the top's netlist, corner $corner"
puts $report "netlist $::env(LEVEL_NETLIST)"
puts $report "LEF $::env(LEVEL_LEF)"
puts $report "Liberty $::env(LEVEL_LIB)"
puts $report ""
foreach {label items} [list "pins without a Liberty port" $no_lib "ports without a pin" $no_lef "ports without timing arcs" $no_arc "open pins" $open_pins] {
    puts $report "$label: [llength $items] [lrange $items 0 19]"
}
puts $report $summary
close $report
puts "level check: $corner $summary"
if {$faults > 0} {
    exit 1
}
