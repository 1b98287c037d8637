set block [lindex $argv 0]
set threads [lindex $argv 1]
set sources [lrange $argv 2 end]
set root [pwd]
set kit $root/build/kit
set out $root/build/$block/synth
if {[info exists ::env(SYNTH_OUT)]} {
    set out [file normalize $::env(SYNTH_OUT)]
}
file mkdir $out
set_thread_count $threads

# slow corner; the cells come first, since the first library sets the units
foreach file [lsort [glob $kit/lib/ss/*_LVT_*]] {
    read_liberty $file
}
foreach file [lsort [glob $kit/lib/ss/*_SLVT_*]] {
    read_liberty $file
}
read_liberty $kit/lib/typical/fakeram_256x128.lib
read_liberty $kit/lib/typical/fakeregfile_64x64.lib
read_lef $kit/lef/asap7_tech_1x_201209.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# the top takes the hardened channel from its slow view
if {$block eq "mte_top"} {
    set views $root/build/mte_channel/views
    if {![file exists $views/mte_channel_ss.lib]} {
        error "no timing view of mte_channel in $views"
    }
    read_liberty $views/mte_channel_ss.lib
    read_lef $views/mte_channel.lef
}

# flops without a scan twin, falling-edge flops, latches and weak cells; and
# the full adder, whose arc from its carry output to its sum output the
# router's timing-model writer leaves out, so that a partition view read up
# to 9.4 ps more setup than the layout at inputs whose paths pass one
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* DHLx* DLLx* SDF* FAx1_*
}

# registers keep their names and polarity for the equivalence checks
read_rtl -top $block {*}$sources
if {$block eq "mte_top"} {
    read_rtl -blackbox mte_channel
}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {core_rst_n ring_rst_n}

read_sdc -read_dir /opt/signoff -read_dir $kit $root/constraints/$block.func.sdc

# clock gates stay, also one that is always open
set_dont_touch [get_cells -hierarchical *u_icg]
synthesize -goal speed -stages $out/stages

write_netlist $out/synth.v
report_results
report_cell_usage
report_checks -path_count 5

# threshold mix: SLVT on at most 32% of the instances
set cells [get_cells *]
set fast 0
foreach cell $cells {
    if {[string match *_SL [get_property $cell ref_name]]} {
        incr fast
    }
}
set share [expr {100.0 * $fast / [llength $cells]}]
puts [format "slvt: %d of %d instances, %.1f%%" $fast [llength $cells] $share]
if {$share > 32.0} {
    error [format "slvt share %.1f%% is over 32%%" $share]
}
