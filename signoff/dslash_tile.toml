include = ["signoff/dslash_tile.limits.toml", "signoff/dslash_tile_bumps.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/dslash_tile/synth.v"
odb = "build/dslash_tile/final.odb"
gds = "build/dslash_tile/final.gds"

# Aged slow view, written by scripts/kit/setup.tcl
[[corner]]
name = "SS_EOL"
lib = ["build/kit/SS_EOL/asap7sc7p5t_*_SS_EOL.lib"]

# Other ports
# Resets, scan and ctrl_phase get the stream budget on core_clk, and every port in shift mode has at
# least that. The router and the bus fabric drive through a buffer and load each output alike.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.360]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[mode]]
name = "func"
sdc = ["sdc/dslash_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/dslash_tile_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
lib = { SS_EOL = "build/kit/SS_EOL/fakeram_256x64_SS_EOL.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }

[[macro]]
name = "fakeram_256x128"
lib = { SS_EOL = "build/kit/SS_EOL/fakeram_256x128_SS_EOL.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement; the RTL declares the ports and ties scan_out low"

# The partition, hardened once and placed four times
[[macro]]
name = "dslash_rhs"
lef = "build/dslash_rhs/abstract/dslash_rhs.lef"
gds = "build/dslash_rhs/final.gds"
lib = { SS_EOL = "build/dslash_rhs/abstract/dslash_rhs_slow.lib", typical = "build/dslash_rhs/abstract/dslash_rhs_typ.lib", fast = "build/dslash_rhs/abstract/dslash_rhs_fast.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that scan stitching adds where a top chain passes from core_clk to ctrl_clk; they drive scan inputs only"
