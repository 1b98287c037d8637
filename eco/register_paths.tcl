# worst paths into and out of the registers that a metal-only change adds,
# at one corner of the functional mode, on the changed layout's parasitics
set corner $::env(PATHS_CORNER)
set netlist $::env(PATHS_NETLIST)
set spef $::env(PATHS_SPEF)
set registers $::env(PATHS_REGISTERS)
set ::env(FLOW_CORNERS) $corner
source flow/mte_top/setup.tcl

foreach file $libraries($corner) {
    read_liberty $file
}
read_verilog $netlist
link_design mte_top
set ::clock_tree_built 1
read_sdc constraints/mte_top.func.sdc
set_propagated_clock [all_clocks]
read_spef $spef

foreach register $registers {
    foreach delay {max min} {
        puts "register paths: $register, $corner, $delay, in"
        report_checks -to [get_pins $register/D] -path_delay $delay -format full_clock_expanded -digits 1 -fields {slew cap}
        puts "register paths: $register, $corner, $delay, out"
        report_checks -from [get_pins $register/CLK] -path_delay $delay -format full_clock_expanded -digits 1 -fields {slew cap}
    }
}
