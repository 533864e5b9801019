source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_core -period 1162.574 [get_ports clk_core]
set_clock_uncertainty -setup 34.88 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

create_clock -name clk_dec -period 2034.505 [get_ports clk_dec]
set_clock_uncertainty -setup 61.04 [get_clocks clk_dec]
set_clock_uncertainty -hold 8 [get_clocks clk_dec]

create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 300 [get_clocks clk_reg]
set_clock_uncertainty -hold 8 [get_clocks clk_reg]

# functional operation
# the system holds test_mode low, so every clock gate follows its enable
set_case_analysis 0 [get_ports test_mode]
# the system holds scan_en low, so every scan flop takes D
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAMs have a typical view only, so they get 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_256x32}]

# clk_dec: ingress stream
set ingress_inputs [get_ports {in_tvalid in_tdata[*] in_tkeep[*] in_tlast in_tuser[*]}]
set outside [at_mean_arrival clk_dec]
set_input_delay {*}$outside -max 915 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 815 [get_ports in_tready]
set_output_delay {*}$outside -min 0 [get_ports in_tready]

# clk_core: egress data and descriptor streams
set egress_inputs [get_ports {eg_tready eg_desc_tready}]
set egress_outputs [get_ports {eg_tvalid eg_tdata[*] eg_tkeep[*] eg_tlast eg_desc_tvalid eg_desc_tdata[*]}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 465 $egress_inputs
set_input_delay {*}$outside -min 0 $egress_inputs
set_output_delay {*}$outside -max 580 $egress_outputs
set_output_delay {*}$outside -min 0 $egress_outputs

# clk_reg: register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set outside [at_mean_arrival clk_reg]
set_input_delay {*}$outside -max 4000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 4000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# resets
# A reset port reaches only reset synchronizers, which assert asynchronously and release
# on their own clock. Its wire is bounded like a crossing and has no hold requirement.
foreach {reset clock} {rst_core_n clk_core rst_dec_n clk_dec rst_reg_n clk_reg} {
    set_input_delay {*}[at_mean_arrival $clock] 0 [get_ports $reset]
    # asynchronous assertion, bounded to one core period
    set_max_delay 1162.574 -ignore_clock_latency -from [get_ports $reset]
    # asynchronous assertion, release is retimed by the synchronizer
    set_false_path -hold -from [get_ports $reset]
}

# clock crossings
# The three clocks are asynchronous. Data crosses only through two-flop synchronizers
# (Gray pointers, reset handshakes, request and acknowledge levels) or is held still while
# they settle. One core period keeps each pointer step and each held word within one capture.
# ingress FIFO write pointer and words into the core
set_max_delay 1162.574 -ignore_clock_latency -from [get_clocks clk_dec] -to [get_clocks clk_core]
# ingress FIFO write side, no common edge for hold
set_false_path -hold -from [get_clocks clk_dec] -to [get_clocks clk_core]
# ingress FIFO read pointer back to the decoder side
set_max_delay 1162.574 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_dec]
# ingress FIFO read side, no common edge for hold
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_dec]
# register request, address and write data into the core
set_max_delay 1162.574 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# register request side, no common edge for hold
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# register acknowledge and read data back to the port
set_max_delay 1162.574 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# register acknowledge side, no common edge for hold
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# test ports
# the chains stand still in functional operation, so their ends are bounded like asynchronous pins
# Each chain start and end is timed against the clock of the flop at that end: the stitcher orders
# the flops by domain, decoder first, so chain 0 is decoder flops, chain 1 starts with them and
# register-port flops end chain 15.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside 0 [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}[at_mean_arrival clk_dec] 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$outside 0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}[at_mean_arrival clk_dec] 0 [get_ports {scan_out[0]}]
set_output_delay {*}[at_mean_arrival clk_reg] 0 [get_ports {scan_out[15]}]
# scan_in is static here, a bound of one core period
set_max_delay 1162.574 -ignore_clock_latency -from [get_ports {scan_in[*]}]
# scan_in is static here, no hold requirement
set_false_path -hold -from [get_ports {scan_in[*]}]
# scan_out is not sampled here, a bound of one core period
set_max_delay 1162.574 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# scan_out is not sampled here, no hold requirement
set_false_path -hold -to [get_ports {scan_out[*]}]
