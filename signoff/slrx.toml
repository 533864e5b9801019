include = ["signoff/slrx.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# the flat block at 49,000 cells takes longer than the default time-outs allow
patience = 3

# The kit-update ECO keeps the clock tree frozen, and its raised wire capacitance adds about 4 ps
# of slew at a leaf, so the frozen design keeps every register clock pin at or below 55 ps at the
# typical corner, 5 ps inside the kit's bar of 60 ps, which the ECO's own sign-off keeps.
[limits]
clock_slew_ps = 55

[files]
synth = "build/slrx/1_2_yosys.v"
odb = "build/slrx/6_final.odb"
gds = "build/slrx/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs: kit views, the project's own models
[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.v"]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.write_gray*", "u_ingress_fifo.read_gray*"]
reason = "ingress FIFO Gray pointers, cleared by a reset only while the far side is stopped, which reads its copy again only when every bit is 0"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress_fifo.dec_down*", "u_ingress_fifo.dec_echo*", "u_ingress_fifo.core_down*", "u_ingress_fifo.core_echo*", "u_ingress_fifo.pool_ready_core*"]
reason = "ingress FIFO reset handshake and cell pool readiness, single levels; a pointer is cleared only after the far side has echoed the down flag, and ready waits three clk_dec cycles after a core reset so that pool_ready is never read ahead of core_down"

[[crossing]]
scheme = "qualified"
from = ["u_ingress_fifo.entry*.word*"]
reason = "FIFO words, read only behind the synchronized write pointer, which moves by one Gray step while the core reads it"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.access_req*", "u_control.access_ack*"]
reason = "register access request and acknowledge levels, four-phase"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.access_we*", "u_register_port.access_addr*", "u_register_port.access_wdata*", "u_control.access_rdata*"]
reason = "register access fields, held while the request or acknowledge level is up"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_dec_n", "rst_reg_n"]
reason = "resets assert asynchronously and release through each domain's reset synchronizer"

# scan, inserted after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow; test_mode and scan_en are low in functional operation"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain crosses clock domains"

[[allow]]
what = "constant_output"
names = ["eg_desc_tdata[115]", "eg_desc_tdata[116]", "eg_desc_tdata[117]", "eg_desc_tdata[118]", "eg_desc_tdata[119]", "eg_desc_tdata[120]", "eg_desc_tdata[121]", "eg_desc_tdata[122]", "eg_desc_tdata[123]", "eg_desc_tdata[124]", "eg_desc_tdata[125]", "eg_desc_tdata[126]", "eg_desc_tdata[127]"]
reason = "reserved descriptor bits, 0 by the interface specification"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words; the interface specification ignores address bits 1:0"

# bump feed points, generated from the power grid
[[rebuilt]]
committed = "signoff/power_sources.toml"
built = "build/slrx/power_sources.toml"
