# the route stage's margins, now on extracted wires
set eco_setup_margin 10
set eco_hold_margin 10
set eco_top_layer M7
source $root/flow/eco.tcl
