# Hold buffers of a layout (the repair's holdN and the inputs' hold_portN),
# by the kind of endpoint that they delay and by the
# stage that inserted them, with the endpoints' hold slack at one corner.
# Environment: FLOW_ROOT, FLOW_BLOCK, FLOW_KIT, REPORT_LAYOUT (a DEF, with its
# SPEF beside it), REPORT_MODE, REPORT_CORNER, REPORT_FILE, and HOLD_STAGES, a
# list of "stage netlist" pairs in flow order that tells which stage first
# holds each buffer.
set root [file normalize $::env(FLOW_ROOT)]
set block_name $::env(FLOW_BLOCK)
set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set layout [file normalize $::env(REPORT_LAYOUT)]
set report_file [file normalize $::env(REPORT_FILE)]
set ::env(FLOW_CORNERS) $corner
source $root/flow/$block_name/setup.tcl

read_lef $tech_lef
foreach file [concat $cell_lefs $macro_lefs] {
    read_lef $file
}
foreach file $libraries($corner) {
    read_liberty $file
}
read_def $layout
source $rc_file
set spef [file rootname $layout].spef
if {![file exists $spef]} {
    error "hold buffers: no parasitics beside $layout"
}
# the parasitics go in before the constraints, whose port reference is the
# register at the mean clock arrival, and again after them for their loads,
# as in the timing reports
read_spef $spef
set ::clock_tree_built 1
read_sdc $root/constraints/$block_name.$mode.sdc
read_spef $spef

set design [ord::get_db_block]

# the first stage whose netlist names each hold buffer
set first_stage [dict create]
foreach {stage netlist} $::env(HOLD_STAGES) {
    set file [open $netlist]
    foreach name [regexp -all -inline {\mhold(?:_port)?[0-9]+\M} [read $file]] {
        if {![dict exists $first_stage $name]} {
            dict set first_stage $name $stage
        }
    }
    close $file
}

proc is_hold_buffer {inst} {
    return [regexp {^hold(_port)?[0-9]+$} [$inst getName]]
}

# the timing endpoints that a hold buffer delays: its chain of hold buffers is
# followed, and so is any combinational cell after it, up to registers,
# memories, clock gates and ports
proc is_endpoint_cell {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

proc chain_ends {start} {
    set ends {}
    set seen [dict create [$start getName] 1]
    set work [list $start]
    while {[llength $work]} {
        set inst [lindex $work end]
        set work [lrange $work 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} {
                continue
            }
            foreach sink [$net getITerms] {
                if {![$sink isInputSignal]} {
                    continue
                }
                set next [$sink getInst]
                if {[is_endpoint_cell $next]} {
                    lappend ends $sink
                } elseif {![dict exists $seen [$next getName]]} {
                    dict set seen [$next getName] 1
                    lappend work $next
                }
            }
            foreach bterm [$net getBTerms] {
                lappend ends "port [$bterm getName]"
            }
        }
    }
    return $ends
}

proc end_kind {end} {
    if {[string match "port *" $end]} {
        return "output port"
    }
    set master [[$end getInst] getMaster]
    set pin [[$end getMTerm] getName]
    if {[$master isBlock]} {
        regsub {\[[0-9]+\]$} $pin {} pin
        return "macro [$master getName] $pin"
    }
    if {[string match SDFH* [$master getName]]} {
        return [expr {$pin eq "SI" ? "register scan input SI" : "register data input $pin"}]
    }
    if {[$master findMTerm GCLK] ne "NULL"} {
        return "clock gate $pin"
    }
    return "register [$master getName] $pin"
}

proc end_name {end} {
    if {[string match "port *" $end]} {
        return [lindex $end 1]
    }
    return "[[$end getInst] getName]/[[$end getMTerm] getName]"
}

set buffers 0
set kinds [dict create]
set area [dict create]
foreach inst [$design getInsts] {
    if {![is_hold_buffer $inst]} {
        continue
    }
    incr buffers
    set ends [chain_ends $inst]
    set names [lsort -unique [lmap end $ends { end_kind $end }]]
    set kind [expr {[llength $names] == 1 ? [lindex $names 0] : "several kinds"}]
    set stage [expr {[dict exists $first_stage [$inst getName]] ? [dict get $first_stage [$inst getName]] : "unknown"}]
    dict incr kinds "$kind|$stage|buffers"
    foreach end $ends {
        dict set endpoints($kind) [end_name $end] 1
    }
    dict set area $kind [expr {[dict exists $area $kind] ? [dict get $area $kind] : 0.0}]
    set master [$inst getMaster]
    dict set area $kind [expr {[dict get $area $kind] + [$master getWidth] * [$master getHeight] / double([$design getDbUnitsPerMicron]) ** 2}]
}

set out [open $report_file w]
puts $out "Hold buffers of $block_name, layout $layout"
puts $out "endpoint slack: hold, mode $mode, corner $corner, parasitics $spef"
puts $out ""
puts $out [format "%-44s %-8s %8s %10s %9s %14s" kind stage buffers "area um2" endpoints "worst slack ps"]
set stages [lsort -unique [lmap key [dict keys $kinds] { lindex [split $key |] 1 }]]
foreach kind [lsort [array names endpoints]] {
    set worst 1e30
    set pins [dict keys $endpoints($kind)]
    foreach pin $pins {
        if {[llength [get_pins -quiet $pin]]} {
            set slack [get_property [get_pins $pin] slack_min]
        } else {
            set slack [get_property [get_ports $pin] slack_min]
        }
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    set first 1
    foreach stage {cts route eco final unknown} {
        if {![dict exists $kinds "$kind|$stage|buffers"]} {
            continue
        }
        puts $out [format "%-44s %-8s %8d %10s %9s %14s" [expr {$first ? $kind : ""}] $stage \
            [dict get $kinds "$kind|$stage|buffers"] \
            [expr {$first ? [format %.1f [dict get $area $kind]] : ""}] \
            [expr {$first ? [llength $pins] : ""}] \
            [expr {$first ? [format %.1f $worst] : ""}]]
        set first 0
    }
}
puts $out ""
set total_area [tcl::mathop::+ 0.0 {*}[dict values $area]]
puts $out [format "hold buffers: %d, area %.1f um2" $buffers $total_area]
close $out
puts [format "hold buffers: %d, area %.1f um2, see %s" $buffers $total_area $report_file]
