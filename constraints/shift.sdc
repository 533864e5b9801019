source /opt/signoff/sdc.tcl

# clocks, one tester clock on all three clock ports
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_dec -period 10000 [get_ports clk_dec]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift
# the tester holds test_mode high, so every clock gate passes its clock
set_case_analysis 1 [get_ports test_mode]
# the tester holds scan_en high, so every scan flop takes SI
set_case_analysis 1 [get_ports scan_en]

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

# scan chains, 4.0 ns each side of the tester
# Each chain start and end is timed against the clock of the flop at that end: the stitcher orders
# the flops by domain, decoder first, so chain 0 is decoder flops, chain 1 starts with them and
# register-port flops end chain 15.
set outside [at_mean_arrival clk_core]
set core_chain_starts [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$outside -max 4000 $core_chain_starts
set_input_delay {*}$outside -min 0 $core_chain_starts
set_input_delay {*}[at_mean_arrival clk_dec] -max 4000 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}[at_mean_arrival clk_dec] -min 0 [get_ports {scan_in[0] scan_in[1]}]
set core_chain_ends [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$outside -max 4000 $core_chain_ends
set_output_delay {*}$outside -min 0 $core_chain_ends
set_output_delay {*}[at_mean_arrival clk_dec] -max 4000 [get_ports {scan_out[0]}]
set_output_delay {*}[at_mean_arrival clk_dec] -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}[at_mean_arrival clk_reg] -max 4000 [get_ports {scan_out[15]}]
set_output_delay {*}[at_mean_arrival clk_reg] -min 0 [get_ports {scan_out[15]}]

# clk_dec: ingress stream
set ingress_inputs [get_ports {in_tvalid in_tdata[*] in_tkeep[*] in_tlast in_tuser[*]}]
set outside [at_mean_arrival clk_dec]
set_input_delay {*}$outside -max 4000 $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max 4000 [get_ports in_tready]
set_output_delay {*}$outside -min 0 [get_ports in_tready]

# clk_core: egress data and descriptor streams
set egress_inputs [get_ports {eg_tready eg_desc_tready}]
set egress_outputs [get_ports {eg_tvalid eg_tdata[*] eg_tkeep[*] eg_tlast eg_desc_tvalid eg_desc_tdata[*]}]
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 4000 $egress_inputs
set_input_delay {*}$outside -min 0 $egress_inputs
set_output_delay {*}$outside -max 4000 $egress_outputs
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
# a reset port reaches only reset synchronizers and has no hold requirement
foreach {reset clock} {rst_core_n clk_core rst_dec_n clk_dec rst_reg_n clk_reg} {
    set_input_delay {*}[at_mean_arrival $clock] 0 [get_ports $reset]
    # asynchronous assertion, bounded to one core period
    set_max_delay 1162.574 -ignore_clock_latency -from [get_ports $reset]
    # asynchronous assertion, release is retimed by the synchronizer
    set_false_path -hold -from [get_ports $reset]
}

# functional crossings in shift
# In shift the tester drives all three clock ports from one clock, so the functional paths from the
# decoder and register-port domains into the core domain are timed, and the decoder and register
# trees arrive 100 to 200 ps before the core tree. With scan_en held high every scan flop takes SI,
# so a path that ends at a scan flop's D pin captures nothing in shift. The chains cross from the
# decoder into the core domain through a lockup latch into an SI pin, which keeps its hold check.
set core_data_pins {}
foreach cell [all_registers -clock clk_core -cells] {
    if {[string match SDF* [get_property $cell ref_name]]} {
        lappend core_data_pins [get_pins -of_objects $cell -filter "lib_pin_name == D"]
    }
}
# decoder-side words and pointers into the core's D pins: not captured in shift
set_false_path -hold -from [get_clocks clk_dec] -to $core_data_pins
# register-port request, address and data into the core's D pins: not captured in shift
set_false_path -hold -from [get_clocks clk_reg] -to $core_data_pins
