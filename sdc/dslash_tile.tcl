# dslash_tile constraints

source /opt/signoff/sdc.tcl

# Core clock
if {$sdc_mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 909
}
create_clock -name core_clk -period $core_period [get_ports core_clk]

# Control clock
# The clock gate passes every second core pulse, high for half a core period, so the generated clock is
# defined by its edges on the gate's output. In shift mode scan_mode opens the gate and core_clk passes
# through unchanged, so no control clock is defined there.
if {$sdc_mode ne "shift"} {
    create_generated_clock -name ctrl_clk -source [get_ports core_clk] -edges {1 2 5} \
        [get_pins u_clock_reset/u_ctrl_gate/u_icg/GCLK]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan controls
# Hold the scan controls in each sign-off mode. The flow's own mode leaves them free, so that the
# shift paths are timed at the functional period and get hold repair.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
    # A lockup latch drives only the scan input of the next flop in its chain, which scan_en at 0
    # leaves unselected, and the Liberty's scan-input checks do not depend on the enable. Without
    # this, func mode timed the latch's hand-over to a control register from the falling core edge
    # to the next control edge (-249 ps after the tree, run tile-route-2). Shift mode times it.
    set lockups [get_cells -quiet scan_lockup_*]
    if {[llength $lockups]} {
        set_false_path -from $lockups
    }
} elseif {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
} else {
    # Keep the flow off the scan controls' own paths
    # scan_mode only selects the reset bypasses and opens the control clock gate, and scan_en fans
    # out to every flop of both levels. Both are held at 0 in func and timed at 10 ns in shift, so a
    # setup requirement at 909 ps from them belongs to no sign-off mode. The shift paths between
    # flops stay timed, so that they get hold repair.
    set_case_analysis 0 [get_ports scan_mode]
    set_false_path -setup -from [get_ports scan_en]
    # A lockup latch hands a chain from core_clk to a control-clock flop. That path exists only in
    # shift, where the control clock is core_clk itself and the period 10 ns; here it would be timed
    # from the latch's opening on the falling core edge to the next control edge, half a period, which
    # no sign-off mode asks (-297 ps after global route, run tile-route-2). Its hold stays timed. The
    # latches exist once the chains are stitched.
    set lockups [get_cells -quiet scan_lockup_*]
    if {[llength $lockups]} {
        set_false_path -setup -from $lockups
    }
}

# Transition limits
source build/kit/transition_limits.tcl

# Fanout in the flow
# Repair splits nets above 40 loads. At 20, placement repair split the hub's wide enables and selects
# (513 loads on the link buffer's row select, 209 on each result FIFO's write enable) into about 380
# more buffers than at 40 (trial on run tile-route-8's floorplan). Slew repair after routing and
# sign-off still hold every routed edge to the transition limit.
if {$sdc_mode eq "flow"} {
    set_max_fanout 40 [current_design]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# SRAM derate
# The SRAM has a typical view only, so it gets twice the standard derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Link, vector, result and credit streams
set core_outside [at_mean_arrival core_clk]
set stream_inputs [get_ports -filter "direction == input" {lnk_* vec_* res_*}]
set stream_outputs [get_ports -filter "direction == output" {crd_* vec_* res_* ctrl_phase}]
set_input_delay {*}$core_outside -max 360 $stream_inputs
set_input_delay {*}$core_outside -min 0 $stream_inputs
set_output_delay {*}$core_outside -max 360 $stream_outputs
set_output_delay {*}$core_outside -min 0 $stream_outputs

# AXI4-Lite port
# In shift mode core_clk clocks the register file, so the port is timed against it.
if {$sdc_mode eq "shift"} {
    set axi_outside $core_outside
} else {
    set axi_outside [at_mean_arrival ctrl_clk]
}
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$axi_outside -max 1000 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
if {$sdc_mode eq "flow"} {
    # Shift mode times the AXI inputs from core_clk's mean arrival, and the control registers that take
    # them stand behind the divider, later than that mean. The flow times them against the control
    # clock only, so it repairs their hold with a margin that covers the shift mode: without one,
    # sign-off's shift mode read -3.3 ps at FF on axi_awaddr[6] (run tile-route-9).
    set_input_delay {*}$axi_outside -min -20 $axi_inputs
}
set_output_delay {*}$axi_outside -max 1000 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# Scan interface
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$core_outside -max 360 $scan_inputs
set_input_delay {*}$core_outside -min 0 $scan_inputs
set_output_delay {*}$core_outside -max 360 $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# Resets
# Outside shift mode the reset pins count from the clock edge at the pin, not from the registers' mean
# arrival, because the bound below ignores clock latency and would otherwise count the tree twice.
set reset_inputs [get_ports {core_rst_n ctrl_rst_n}]
if {$sdc_mode eq "shift"} {
    set reset_outside $core_outside
} else {
    set reset_outside [list -clock core_clk]
}
set_input_delay {*}$reset_outside -max 360 $reset_inputs
set_input_delay {*}$reset_outside -min 0 $reset_inputs

# Scan data ports
# In func mode scan_en is held at 0, so every scan flip-flop takes D and ignores SI, and scan_out
# carries nothing that is sampled. The chains are timed in shift mode. The flow keeps their hold.
if {$sdc_mode eq "func"} {
    set_false_path -from [get_ports scan_in*]
    set_false_path -to [get_ports scan_out*]
} elseif {$sdc_mode eq "flow"} {
    set_false_path -setup -from [get_ports scan_in*]
    set_false_path -setup -to [get_ports scan_out*]
}

# Reset synchronizers
# The reset pins are asynchronous and enter two-stage synchronizers, so the path from the pin has no hold
# requirement. Its delay, the outside budget included, is kept within one core period so that a reset
# reaches the first stage within one cycle. In shift mode the synchronizers are bypassed and the pins are
# timed as ordinary inputs.
if {$sdc_mode ne "shift"} {
    set_max_delay $core_period -ignore_clock_latency -from $reset_inputs
    set_false_path -hold -from $reset_inputs
}

# Hold between the core and control clocks in the flow
# With both corners in one session, OpenSTA gives ctrl_clk the slow corner's latency up to its divider
# at the fast corner as well, so the flow would see hold misses of about 300 ps between the clocks that
# no corner has, and spend thousands of buffers on them. Sign-off times one corner at a time and judges
# this hold without the exceptions below.
# The hold between the clocks is kept instead as a minimum delay from clock pin to data pin that leaves
# out clock latency, one for each direction:
# - core to control: sign-off read the control registers up to 86 ps after a core register that feeds
#   them (run tile-route-2, FF, -0.6 ps at u_axi_regs/status_events[3]), so 110 ps covers that skew,
#   the 10 ps uncertainty and the hold time.
# - control to core: a false path in tile-route-5 left sign-off's hold at -8.8 ps at FF on
#   u_axi_regs/sweep_planes[3] to u_sweep_sequencer/planes[3], where the control register was clocked
#   82 ps before the core register. With the divider held in place, the fast corner alone read the
#   control registers 60 ps before the core registers on those paths after global routing, so 80 ps
#   covers that skew, the 10 ps uncertainty and the hold time of about 6 ps.
if {$sdc_mode eq "flow"} {
    set_min_delay -ignore_clock_latency 80 -from [get_clocks ctrl_clk] -to [get_clocks core_clk]
    set_min_delay -ignore_clock_latency 110 -from [get_clocks core_clk] -to [get_clocks ctrl_clk]
}

# Stopped control clock
# ctrl_stopped and ctrl_response_open change only at a core edge after which ctrl_phase is 0, so the next
# control edge, where the master samples the AXI ready and valid outputs that they gate, is at least
# two core cycles later. Assertions in clock_reset check this for both registers in every bench run.
if {$sdc_mode ne "shift"} {
    set stopped_gate [get_cells u_clock_reset/ctrl_stopped*]
    set ready_outputs [get_ports {axi_awready axi_wready axi_arready}]
    set_multicycle_path -setup -start 2 -from $stopped_gate -to $ready_outputs
    set_multicycle_path -hold -start 1 -from $stopped_gate -to $ready_outputs
    set open_gate [get_cells u_clock_reset/ctrl_response_open*]
    set valid_outputs [get_ports {axi_bvalid axi_rvalid}]
    set_multicycle_path -setup -start 2 -from $open_gate -to $valid_outputs
    set_multicycle_path -hold -start 1 -from $open_gate -to $valid_outputs
}
