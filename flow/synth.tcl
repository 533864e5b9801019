# Yosys -import keeps a command that already exists, so the stock script runs this dfflibmap.
# Enabled registers get an ICG ahead of flop mapping. SE is tied low here and moved to test_mode
# in the scan step. Fewer than four flops keep their feedback mux, which is smaller than a gate.
proc dfflibmap {args} {
    yosys clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 4
    yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
