include = "signoff/dslash_rhs.limits.toml"
design = "designs/dslash_rhs.json"

# A trial build elsewhere is judged with -D build=FOLDER.
[vars]
build = "build"

[files]
synth = "$build/dslash_rhs/synth.v"
odb = "$build/dslash_rhs/final.odb"
gds = "$build/dslash_rhs/final.gds"

# Aged slow view, written by scripts/kit/setup.tcl
[[corner]]
name = "SS_EOL"
lib = ["build/kit/SS_EOL/asap7sc7p5t_*_SS_EOL.lib"]

# Hub budgets
# Both ends of every path between the hub and a partition are registers, so the hub side gets half
# of the period. The hub drives each input through a buffer, and each output sees the hub's register.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5
against = "mean"

[[mode]]
name = "func"
sdc = ["sdc/dslash_rhs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/dslash_rhs_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
lib = { SS_EOL = "build/kit/SS_EOL/fakeram_256x128_SS_EOL.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after global placement; the RTL declares the ports and ties scan_out low"

# The top's link SRAM, needed only for the bench, which tests this partition in the tile
[[macro]]
name = "fakeram_256x64"
lib = { SS_EOL = "build/kit/SS_EOL/fakeram_256x64_SS_EOL.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition has no clock divider or reset synchronizer for scan_mode to bypass; the port stays so that every partition copy has the top's scan control set"
