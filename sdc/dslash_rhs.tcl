# dslash_rhs constraints

source /opt/signoff/sdc.tcl

# Clock
if {$sdc_mode eq "shift"} {
    set core_period 10000
} else {
    set core_period 909
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Scan controls
# Hold the scan controls in each sign-off mode. The flow's own mode leaves them free, so that the
# shift paths are timed at the functional period and get hold repair.
if {$sdc_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_mode]
    set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_mode]
    set_case_analysis 1 [get_ports scan_en]
}

# Transition limits
source build/kit/transition_limits.tcl

# Fanout in the flow
# Repair splits nets above 40 loads. A limit of 20 split the lanes' wide selects and enables, and the
# slews of long nets are repaired again on the global routes.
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
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Hub interface
# Every port is registered on both sides, so each side gets half of the period.
set outside [at_mean_arrival core_clk]
set hub_inputs [get_ports {core_rst_n site_go sweep_start plane_filled bcast_data[*] fill_*}]
set hub_outputs [get_ports {site_ready plane_read_done result_valid result_data[*]}]
set_input_delay {*}$outside -max 455 $hub_inputs
set_input_delay {*}$outside -min 0 $hub_inputs
set_output_delay {*}$outside -max 455 $hub_outputs
set_output_delay {*}$outside -min 0 $hub_outputs

# Scan interface
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}$outside -max 455 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 455 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
