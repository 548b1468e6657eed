# dslash_rhs: one right-hand side, hardened once and placed four times
kind = "block"
kit = "asap7"
cells = 48000                      # twice the planned 24,000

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
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030]

# 2% per rail in all, shared with dslash_tile (1.4%)
[limits]
ir_drop_pct = 0.6

[power]
mode = "func"
corner = "SS_EOL"
macro_mw = { fakeram_256x128 = 2.5 }

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline at RTL freeze: 166.08 x 174.96 um, 54% starting utilization of cells and banks
[[goal]]
figure = "die_area_um2"
max = 29060
