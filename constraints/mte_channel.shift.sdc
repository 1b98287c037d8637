# clocks; both run at the tester's shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

# derates and transition limits of the kit
set kit build/kit
if {[info exists ::env(FLOW_KIT)]} {
    set kit $::env(FLOW_KIT)
}
source $kit/sdc/technology.sdc

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# clk: scan chain 0
set_input_delay {*}$core -max 4000 [get_ports {scan_in[0]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$core -max 4000 [get_ports {scan_out[0]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0]}]

# clk: functional ports keep their budgets
set replay_inputs [get_ports {replay_valid replay_first replay_last replay_data[*]}]
set_input_delay {*}$core -max 150 $replay_inputs
set_input_delay {*}$core -min 0 $replay_inputs
set_output_delay {*}$core -max 300 [get_ports replay_ready]
set_output_delay {*}$core -min 0 [get_ports replay_ready]
set hit_outputs [get_ports {hit_valid hit_mask[*]}]
set_output_delay {*}$core -max 600 $hit_outputs
set_output_delay {*}$core -min 0 $hit_outputs
set_input_delay {*}$core -max 200 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]

# ring_clk: scan chain 1, flits and the ring reset
set ring_inputs [get_ports {ring_in_* ring_rst_n scan_in[1]}]
set ring_outputs [get_ports {ring_out_* scan_out[1]}]
set_input_delay {*}$ring -max 6000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 6000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# clk and ring_clk are asynchronous, and every crossing passes a two-flop
# synchronizer or a word held stable by the handshake, so the crossings are
# bounded to one core period and have no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
