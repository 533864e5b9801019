# the clock gate wrapper's latch and AND become the kit's ICG, which has the same function
techmap -map [file dirname $::env(SYNTH_CANONICALIZE_TCL)]/clock_gate.v
hierarchy -check -top $::env(DESIGN_NAME)
