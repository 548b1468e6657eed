# Synthesis with clock gating

# Gate the clock of each register group
# Registers that share a clock and an enable lose their enable mux to an ICG ahead of flip-flop
# mapping. Registers whose synchronous reset overrides the enable keep a free clock. The gate's test
# enable is tied low here, and scan insertion joins it to scan_en.
proc dfflibmap {args} {
    yosys clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
    yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
