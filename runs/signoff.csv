name,figure,value
dslash_rhs,bench_cycles_per_result,72.03
dslash_rhs,cell_area_um2,4348.27
dslash_rhs,core_area_um2,27597.6
dslash_rhs,die_area_um2,29057.4
dslash_rhs,excepted_endpoints,0
dslash_rhs,exceptions,4
dslash_rhs,hold_slack_ns,0.009345
dslash_rhs,period_ns,0.909
dslash_rhs,power_mw,55.5587
dslash_rhs,setup_slack_ns,0.022092
dslash_rhs,synth_cells,27725
dslash_rhs,timed_endpoints,12852
dslash_rhs,wire_length_um,258247
