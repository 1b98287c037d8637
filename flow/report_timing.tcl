set root [file normalize $::env(FLOW_ROOT)]
set block $::env(FLOW_BLOCK)
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set layout [file normalize $::env(REPORT_LAYOUT)]
set report_file [file normalize $::env(REPORT_FILE)]
set ::env(FLOW_CORNERS) $corner
source $root/flow/$block/setup.tcl

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
foreach file $libraries($corner) {
    read_liberty $file
}
read_def $layout
source $rc_file

# a routed layout is extracted, unless its parasitics are written beside it,
# and a placed one estimated; a load set by the constraints is timed only once
# the parasitics are read again
set design [ord::get_db_block]
set routed 0
foreach net [$design getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set spef [file rootname $layout].spef
if {[file exists $spef]} {
    set parasitics "read from $spef"
    set load_parasitics [list read_spef $spef]
} elseif {$routed} {
    set parasitics "extracted from the routed wires"
    set load_parasitics [list extract_parasitics -ext_model_file $extraction_rules]
} else {
    set parasitics "estimated from placement"
    set load_parasitics [list estimate_parasitics -placement]
}
{*}$load_parasitics

# the tree is built once no clock port drives a register itself
set ::clock_tree_built 1
foreach port {clk ring_clk} {
    foreach iterm [[[$design findBTerm $port] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] findMTerm GCLK] eq "NULL"} {
            set ::clock_tree_built 0
        }
    }
}
read_sdc $root/constraints/$block.$mode.sdc
{*}$load_parasitics

# report
set out [open $report_file w]
puts $out "Timing of $block, mode $mode, corner $corner"
puts $out "layout $layout, parasitics $parasitics, clocks [expr {$::clock_tree_built ? {propagated} : {ideal}}]"
puts $out "derates and transition limits of constraints/$block.$mode.sdc"
puts $out ""
set failed 0
foreach {side check} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    puts $out [format "%s worst slack %.1f ps, total negative slack %.1f ps" $check [sta::time_sta_ui $worst] [sta::time_sta_ui $total]]
    if {$worst < 0} {
        incr failed
    }
}
close $out

foreach side {max min} {
    report_checks -path_delay $side -group_path_count 5 -format end >> $report_file
    report_checks -path_delay $side -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 >> $report_file
}
report_check_types -max_slew -violators >> $report_file
set violations [sta::max_slew_violation_count]

# the timer holds clock pins to the 120 ps limit of the design alone, so the
# 60 ps limit of clock paths is checked here
set clock_limit 60.0
set out [open $report_file a]
puts $out "\nclock slew above $clock_limit ps\n"
puts $out [format "%-60s %8s" Pin Slew]
set worst_clock_slew 0.0
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
        continue
    }
    set slew [get_property $pin slew_max]
    set worst_clock_slew [expr {max($worst_clock_slew, $slew)}]
    if {$slew > $clock_limit} {
        puts $out [format "%-60s %8.2f" [get_full_name $pin] $slew]
        incr violations
    }
}
puts $out [format "\nworst clock slew %.2f ps" $worst_clock_slew]
close $out

proc ps {time} {
    return [format "%.1f" [sta::time_sta_ui $time]]
}

# the pins of a path run back from its endpoint into the launching clock's
# tree, so the data starts at the first clock pin, or else at an input port
proc startpoint {path_end} {
    set pins [[$path_end path] pins]
    foreach pin [lrange $pins 1 end] {
        if {[sta::is_clock $pin]} {
            return $pin
        }
    }
    return [lindex $pins end]
}

# worst path of each clock group
set out [open $report_file a]
puts $out "\nworst paths by clock group\n"
puts $out [format "%-14s %-5s %9s  %-50s %s" Group Check Slack Startpoint Endpoint]
set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
foreach group $groups {
    foreach {side check} {max setup min hold} {
        foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -path_group [list $group]] {
            puts $out [format "%-14s %-5s %9s  %-50s %s" $group $check [ps [$path_end slack]] \
                [get_full_name [startpoint $path_end]] [get_full_name [$path_end pin]]]
        }
    }
}
close $out
foreach group $groups {
    foreach side {max min} {
        report_checks -path_delay $side -path_group [list $group] -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_file
    }
}

# interfaces are the port groups of the constraints file, one for each
# commented section that sets a port delay
set sdc_in [open $root/constraints/$block.$mode.sdc]
set sections {}
set label ""
set body ""
foreach line [concat [split [read $sdc_in] "\n"] {{}}] {
    if {[string trim $line] eq ""} {
        if {$label ne "" && [regexp {set_(input|output|max)_delay} $body]} {
            lappend sections $label $body
        }
        set label ""
        set body ""
    } elseif {[regexp {^\s*#\s*(.*)$} $line -> comment]} {
        if {$label eq "" && $body eq ""} {
            set label [string trimright $comment ",;:"]
        }
    } else {
        append body $line "\n"
    }
}
close $sdc_in
set interfaces {}
foreach {label body} $sections {
    set patterns {}
    foreach {all braced bare} [regexp -all -inline {get_ports\s+(?:\{([^\}]*)\}|([^\]\s]+))} $body] {
        lappend patterns {*}$braced {*}$bare
    }
    if {[llength $patterns] > 0} {
        dict set interfaces $label [get_ports $patterns]
    }
}

set width [tcl::mathfunc::max 9 {*}[lmap label [dict keys $interfaces] {string length $label}]]
set out [open $report_file a]
puts $out "\nworst paths by interface\n"
puts $out [format "%-*s %-6s %6s %9s %-22s %9s %s" $width Interface Side Ports Setup "worst setup at" Hold "worst hold at"]
set interface_paths {}
dict for {label ports} $interfaces {
    foreach direction {input output} {
        set members [lsort -unique [lmap port $ports {expr {[get_property $port direction] eq $direction ? $port : [continue]}}]]
        if {[llength $members] == 0} {
            continue
        }
        set worst {max {} min {}}
        foreach port $members {
            foreach side {max min} {
                set slack [get_property $port slack_$side]
                if {$slack < 1e20 && ([dict get $worst $side] eq "" || $slack < [lindex [dict get $worst $side] 0])} {
                    dict set worst $side [list $slack [get_full_name $port]]
                }
            }
        }
        set cells {}
        foreach side {max min} {
            if {[dict get $worst $side] eq ""} {
                lappend cells -- unconstrained
            } else {
                lassign [dict get $worst $side] slack name
                lappend cells [format "%.1f" $slack] $name
            }
        }
        puts $out [format "%-*s %-6s %6d %9s %-22s %9s %s" $width $label $direction [llength $members] {*}$cells]
        lappend interface_paths $label $direction $members
    }
}
close $out
foreach {label direction members} $interface_paths {
    set endpoint [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
        report_checks -path_delay $side $endpoint $members -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report_file
    }
}

# capacitance and fanout against the limits of the libraries and constraints
report_check_types -max_slew -max_capacitance -max_fanout >> $report_file
report_check_types -max_capacitance -max_fanout -violators >> $report_file
set capacitance_violations [sta::max_capacitance_violation_count]
set fanout_violations [sta::max_fanout_violation_count]

# port slacks and the clock arrivals at the reference registers, for the
# read-back of the views
if {[info exists ::env(REPORT_PORTS)] || [info exists ::env(REPORT_SDC)]} {
    set sdc_file [expr {[info exists ::env(REPORT_SDC)] ? $::env(REPORT_SDC) : "$::env(REPORT_PORTS).sdc"}]
    write_sdc -no_timestamp $sdc_file
}
if {[info exists ::env(REPORT_PORTS)]} {
    set sdc_in [open $sdc_file]
    set references {}
    foreach {all clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} [read $sdc_in]] {
        dict set references $clock $pin
    }
    close $sdc_in
    set ports_out [open $::env(REPORT_PORTS) w]
    dict for {clock pin} $references {
        set vertex [lindex [[get_pins $pin] vertices] 0]
        set late [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
        set early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
        puts $ports_out "reference $clock $pin [ps $early] [ps $late]"
    }
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set port_lines {}
    foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
        foreach port $ports {
            if {[get_full_name $port] in $clock_ports} {
                continue
            }
            set slacks {}
            set clock_delays {}
            foreach side {max min} {
                set slack [get_property $port slack_$side]
                lappend slacks [expr {$slack < 1e20 ? [format "%.2f" $slack] : "--"}]
                if {$direction eq "output"} {
                    set path_end [lindex [find_timing_paths -to $port -path_delay $side] 0]
                    lappend clock_delays [expr {$path_end eq "" ? "--" : [ps [$path_end target_clk_delay]]}]
                }
            }
            lappend port_lines "port [get_full_name $port] $direction [join [concat $slacks $clock_delays] { }]"
        }
    }
    puts $ports_out [join [lsort -dictionary $port_lines] "\n"]
    close $ports_out
}

set worst_setup [ps [sta::worst_slack_cmd max]]
set worst_hold [ps [sta::worst_slack_cmd min]]
set out [open $report_file a]
puts $out [format "\nsummary: setup %s ps, hold %s ps, %d of setup and hold failing, %d transition, %d capacitance, %d fanout violations, worst clock slew %.1f ps" \
    $worst_setup $worst_hold $failed $violations $capacitance_violations $fanout_violations $worst_clock_slew]
close $out

puts [format "timing report: %s %s %s, %d of setup and hold failing, %d transition violations, %d capacitance and %d fanout violations, worst clock slew %.1f ps, in %s" \
    $block $mode $corner $failed $violations $capacitance_violations $fanout_violations $worst_clock_slew $report_file]
if {$failed > 0 || $violations > 0 || $capacitance_violations > 0 || $fanout_violations > 0} {
    exit 1
}
