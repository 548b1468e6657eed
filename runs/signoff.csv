name,figure,value
dslash_rhs,bench_cycles_per_result,72.03
dslash_rhs,cell_area_um2,4066.86
dslash_rhs,core_area_um2,27597.6
dslash_rhs,die_area_um2,29057.4
dslash_rhs,excepted_endpoints,0
dslash_rhs,exceptions,4
dslash_rhs,hold_slack_ns,0.006072
dslash_rhs,period_ns,0.909
dslash_rhs,power_mw,55.3569
dslash_rhs,setup_slack_ns,0.028282
dslash_rhs,synth_cells,27809
dslash_rhs,timed_endpoints,12852
dslash_rhs,wire_length_um,202602
dslash_tile,bench_cycles_per_result,72.03
dslash_tile,cell_area_um2,2676.9
dslash_tile,core_area_um2,186997
dslash_tile,die_area_um2,190814
dslash_tile,excepted_endpoints,39
dslash_tile,exceptions,13
dslash_tile,hold_slack_ns,0.006995
dslash_tile,max_delays_ns,0.909
dslash_tile,multicycles,3
dslash_tile,period_ns,0.909
dslash_tile,power_mw,245.594
dslash_tile,setup_slack_ns,0.026342
dslash_tile,synth_cells,10283
dslash_tile,timed_endpoints,16145
dslash_tile,wire_length_um,252413
