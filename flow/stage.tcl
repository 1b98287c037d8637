set block $::env(FLOW_BLOCK)
set stage $::env(FLOW_STAGE)
set root [file normalize $::env(FLOW_ROOT)]
set out [file normalize $::env(FLOW_OUT)]
set threads 4
if {[info exists ::env(FLOW_THREADS)]} {
    set threads $::env(FLOW_THREADS)
}
set_thread_count $threads
file mkdir $out

set stages {synth floorplan place cts route eco final}
if {$stage ni $stages || $stage eq "synth"} {
    error "no layout stage $stage"
}
set previous [lindex $stages [expr {[lsearch -exact $stages $stage] - 1}]]

# kit
source $root/flow/$block/setup.tcl
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    foreach file $libraries($corner) {
        if {[llength $corners] > 1} {
            read_liberty -corner $corner $file
        } else {
            read_liberty $file
        }
    }
}

# design
if {$stage eq "floorplan"} {
    read_lef $tech_lef
    foreach file [concat $cell_lefs $macro_lefs] {
        read_lef $file
    }
    read_verilog $root/build/$block/synth/synth.v
    link_design $block
} else {
    if {[info exists ::env(FLOW_START)]} {
        read_db $::env(FLOW_START)
    } else {
        read_db $root/build/$block/$previous/$previous.odb
    }
}
source $rc_file
set_dont_use $dont_use

# layers need tracks, which the floorplan makes
if {$stage ne "floorplan"} {
    source $routing_file
}

# constraints
set sdc_file $root/constraints/$block.func.sdc
set ::clock_tree_built [expr {$stage in {route eco final}}]
read_sdc $sdc_file
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# the enable is left free so that shift paths get hold repair; sign-off holds it in each mode
unset_case_analysis [get_ports scan_en]

source $root/flow/$block/$stage.tcl
if {$stage eq "floorplan"} {
    source $routing_file
}

# results
write_db $out/$stage.odb
write_def $out/$stage.def
write_verilog $out/$stage.v
