# every chain start timed on the core clock, although chains 0 and 1 start on decoder flops
source /opt/signoff/sdc.tcl

create_clock -name clk_core -period 1162.574 [get_ports clk_core]
create_clock -name clk_dec -period 2034.505 [get_ports clk_dec]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]

set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside 0 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}[at_mean_arrival clk_dec] 0 [get_ports {scan_out[0]}]
set_output_delay {*}[at_mean_arrival clk_reg] 0 [get_ports {scan_out[15]}]
