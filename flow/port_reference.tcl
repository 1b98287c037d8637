set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set kit build/kit
if {[info exists ::env(FLOW_KIT)]} {
    set kit $::env(FLOW_KIT)
}
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set partition_view $::env(FLAT_PARTITION_VIEW)
foreach file [list $top_netlist $top_spef $partition_view] {
    if {![file exists $file]} {
        puts "port reference: $file is missing"
        exit 1
    }
}

# the top as its own timing sees it, with the partition's view of the corner
foreach file [lsort [glob $kit/lib/$corner/*]] {
    read_liberty $file
}
read_liberty $kit/lib/typical/fakeram_256x128.lib
read_liberty $kit/lib/typical/fakeregfile_64x64.lib
read_liberty $partition_view
read_verilog $top_netlist
link_design mte_top
read_spef $top_spef
set ::clock_tree_built 1
read_sdc constraints/mte_top.$mode.sdc
read_spef $top_spef

# the register nearest each clock's mean arrival
foreach clock {clk ring_clk} {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        puts "port reference: $clock has no reference register"
        exit 1
    }
    puts "port reference: $clock [get_full_name [lindex $words [expr {$at + 1}]]]"
}
