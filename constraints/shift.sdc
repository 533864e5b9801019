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
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 4000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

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
