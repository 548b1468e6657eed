# dslash_tile: the top, with four dslash_rhs partitions
kind = "block"
kit = "asap7"
cells = 26000                      # twice the planned 13,000 of the top's own logic

# SS_EOL is the aged slow view (delays and output transitions x1.06), built from the kit at run time
[[corner]]
name = "SS_EOL"
role = "slow"
rc = "max"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[timing]
max_slew_ns = 0.110                # data; clocks 60 ps in the SDC

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["ctrl_clk"]
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["lnk_*", "vec_*", "res_*", "crd_*"]
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
against = "mean"

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 1.000]
output_ns = [0.0, 1.000]
against = "mean"

# 2% per rail in all, shared with dslash_rhs (0.6%)
[limits]
ir_drop_pct = 1.4

[power]
mode = "func"
corner = "SS_EOL"
macro_mw = { fakeram_256x64 = 1.5 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained rate over two output planes: 72 cycles per result at two lanes, 95% of it
[[goal]]
figure = "bench_cycles_per_result"
max = 75.78

# outline at RTL freeze: bounding box of the L around three by two partition slots of
# 166.08 x 174.96 um with channels of at most 12 um, 527.04 x 367.2 um on the 2.16 um grid
[[goal]]
figure = "die_area_um2"
max = 193530
