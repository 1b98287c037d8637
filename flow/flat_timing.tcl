set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set kit build/kit
if {[info exists ::env(FLOW_KIT)]} {
    set kit $::env(FLOW_KIT)
}

# final netlists with their parasitics, else the placed ones without
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
if {[file exists build/mte_top/final/final.v] && [file exists build/mte_channel/final/final.v]} {
    set stage final
} else {
    set stage place
}
set top_netlist [setting FLAT_TOP_NETLIST build/mte_top/$stage/$stage.v]
set channel_netlist [setting FLAT_CHANNEL_NETLIST build/mte_channel/$stage/$stage.v]
set top_spef [setting FLAT_TOP_SPEF ""]
set channel_spef [setting FLAT_CHANNEL_SPEF ""]
foreach file [list $top_netlist $channel_netlist $top_spef $channel_spef] {
    if {$file ne "" && ![file exists $file]} {
        puts "flat timing: $file is missing"
        exit 1
    }
}
set trees_built 1
foreach {netlist spef} [list $top_netlist $top_spef $channel_netlist $channel_spef] {
    set level_stage [file rootname [file tail $netlist]]
    if {$level_stage in {route final} && $spef eq ""} {
        puts "flat timing: $netlist has no parasitics"
        exit 1
    }
    if {$level_stage ni {cts route final}} {
        set trees_built 0
    }
    if {$spef eq ""} {
        puts "flat timing: $mode at $corner, $netlist without parasitics"
    } else {
        puts "flat timing: $mode at $corner, $netlist with $spef"
    }
}

# libraries of the corner; the memories have a typical view alone
foreach file [lsort [glob $kit/lib/$corner/*]] {
    read_liberty $file
}
read_liberty $kit/lib/typical/fakeram_256x128.lib
read_liberty $kit/lib/typical/fakeregfile_64x64.lib

# both levels, each partition by its own netlist
read_verilog $channel_netlist
read_verilog $top_netlist
link_design mte_top
set partitions [get_cells u_channel_*]
set linked 0
foreach partition $partitions {
    if {[get_property $partition ref_name] eq "mte_channel" && [llength [get_cells [get_full_name $partition]/*]] > 0} {
        incr linked
    }
}
if {[llength $partitions] != 8 || $linked != 8} {
    puts "flat timing: $linked of [llength $partitions] partitions linked to the netlist of mte_channel, not 8"
    exit 1
}

# parasitics, read once after the constraints, whose loads are timed wrongly
# until then; a second read_spef -path of a partition adds its wire
# capacitance to the first
proc read_parasitics {} {
    if {$::top_spef ne ""} {
        read_spef $::top_spef
    }
    if {$::channel_spef ne ""} {
        foreach partition $::partitions {
            read_spef -path [get_full_name $partition] $::channel_spef
        }
    }
}

# the clocks propagate once both trees are built, and the port delays then
# count from the registers that the top's own timing takes as reference
set ::clock_tree_built $trees_built
if {$trees_built} {
    set reference [setting FLAT_REFERENCE ""]
    if {[llength $reference] != 4} {
        puts "flat timing: no reference registers of the top's own timing for the port delays"
        exit 1
    }
    array set ::flat_port_reference $reference
    puts "flat timing: port delays of clk from $::flat_port_reference(clk), of ring_clk from $::flat_port_reference(ring_clk)"
}
read_sdc constraints/mte_top.$mode.sdc
if {$trees_built} {
    set_propagated_clock [all_clocks]
}
read_parasitics
if {$top_spef ne "" || $channel_spef ne ""} {
    report_parasitic_annotation
}

# slack
set failed 0
foreach {side check} {max setup min hold} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    puts [format "flat timing: %s %s %s, worst slack %.1f ps, total negative slack %.1f ps" $mode $corner $check $worst $total]
    if {$worst < 0} {
        report_checks -path_delay $side -group_path_count 5 -format end
        report_checks -path_delay $side -fields {slew cap fanout} -digits 1
        incr failed
    }
}
if {$failed} {
    puts "flat timing: failed"
    exit 1
}
puts "flat timing: passed"
