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

puts [format "timing report: %s %s %s, %d of setup and hold failing, %d transition violations, worst clock slew %.1f ps, in %s" \
    $block $mode $corner $failed $violations $worst_clock_slew $report_file]
if {$failed > 0 || $violations > 0} {
    exit 1
}
