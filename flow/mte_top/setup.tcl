set kit $::env(FLOW_KIT)
set views $::env(FLOW_ROOT)/build/mte_channel/views

# corners
set corners {ss ff}
if {[info exists ::env(FLOW_CORNERS)]} {
    set corners $::env(FLOW_CORNERS)
}

# physical views
set tech_lef $kit/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list \
    $kit/lef/fakeram_256x128.lef \
    $kit/lef/fakeregfile_64x64.lef \
    $views/mte_channel.lef]

# timing views
foreach corner $corners {
    set libraries($corner) [concat \
        [lsort [glob $kit/lib/$corner/*LVT*]] \
        $kit/lib/typical/fakeram_256x128.lib \
        $kit/lib/typical/fakeregfile_64x64.lib \
        $views/mte_channel_$corner.lib]
}

# parasitics and layers
set rc_file $kit/rc/layers.tcl
set routing_file $kit/routing/top.tcl
set extraction_rules $kit/rc/rcx_patterns.rules
set tracks_file $kit/tracks.tcl

# cells
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tie_cells {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}
set fill_cells {
    FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
    DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
}

# weak cells crowd the pins, flops without a scan twin could not be swapped,
# and the timing-model writer leaves out the full adder's arc from its carry
# output to its sum output (tools/synth.tcl)
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* DHLx* DLLx*
    FAx1_*
}
