# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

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
# timed flat with the partitions' netlists, the ports keep the reference
# registers of the top's own timing, which sees the partitions as cells
if {[info exists ::flat_port_reference]} {
  set core [list -clock clk -reference_pin [get_pins $::flat_port_reference(clk)]]
  set ring [list -clock ring_clk -reference_pin [get_pins $::flat_port_reference(ring_clk)]]
} else {
  set core [at_mean_arrival clk]
  set ring [at_mean_arrival ring_clk]
}

# clk: replay links
set replay_inputs [get_ports {replay_valid[*] replay_first[*] replay_last[*] replay_data[*]}]
set_input_delay {*}$core -max 400 $replay_inputs
set_input_delay {*}$core -min 0 $replay_inputs
set_output_delay {*}$core -max 400 [get_ports {replay_ready[*]}]
set_output_delay {*}$core -min 0 [get_ports {replay_ready[*]}]

# clk: trigger outputs
set_output_delay {*}$core -max 500 [get_ports {trig_hit[*] trig_fail}]
set_output_delay {*}$core -min 0 [get_ports {trig_hit[*] trig_fail}]

# ring_clk: host request and response
set host_inputs [get_ports {ring_req_valid ring_req_write ring_req_target[*] ring_req_addr[*] ring_req_wdata[*]}]
set host_outputs [get_ports {ring_req_ready ring_rsp_*}]
set_input_delay {*}$ring -max 4500 $host_inputs
set_input_delay {*}$ring -min 0 $host_inputs
set_output_delay {*}$ring -max 4500 $host_outputs
set_output_delay {*}$ring -min 0 $host_outputs

# clk: scan chains 0 of the channels and 16 of the top
set core_scan_inputs [get_ports {scan_in[0] scan_in[2] scan_in[4] scan_in[6] scan_in[8] scan_in[10] scan_in[12] scan_in[14] scan_in[16]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[2] scan_out[4] scan_out[6] scan_out[8] scan_out[10] scan_out[12] scan_out[14] scan_out[16]}]
set_input_delay {*}$core -max 400 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 400 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# ring_clk: scan chains 1 of the channels and 17 of the top
set ring_scan_inputs [get_ports {scan_in[1] scan_in[3] scan_in[5] scan_in[7] scan_in[9] scan_in[11] scan_in[13] scan_in[15] scan_in[17]}]
set ring_scan_outputs [get_ports {scan_out[1] scan_out[3] scan_out[5] scan_out[7] scan_out[9] scan_out[11] scan_out[13] scan_out[15] scan_out[17]}]
set_input_delay {*}$ring -max 4500 $ring_scan_inputs
set_input_delay {*}$ring -min 0 $ring_scan_inputs
set_output_delay {*}$ring -max 4500 $ring_scan_outputs
set_output_delay {*}$ring -min 0 $ring_scan_outputs

# the resets are asynchronous at the pins and enter two-flop synchronizers,
# so their delay is bounded to one core period and they have no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# clk and ring_clk are asynchronous, and every crossing passes a two-flop
# synchronizer or a word held stable by the handshake, so the crossings are
# bounded to one core period and have no hold check
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
