include = ["signoff/dslash_tile.limits.toml", "signoff/dslash_tile_bumps.toml"]
design = "design.json"
patience = 3

# A trial build elsewhere is judged with -D build=FOLDER. The partition's own run is read from
# FOLDER/signoff/dslash_rhs.
[vars]
build = "build"

[files]
synth = "$build/dslash_tile/synth.v"
odb = "$build/dslash_tile/final.odb"
gds = "$build/dslash_tile/final.gds"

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
lef = "$build/dslash_rhs/abstract/dslash_rhs.lef"
gds = "$build/dslash_rhs/final.gds"
report = "$build/signoff/dslash_rhs/report.json"
lib = { SS_EOL = "$build/dslash_rhs/abstract/dslash_rhs_slow.lib", typical = "$build/dslash_rhs/abstract/dslash_rhs_typ.lib", fast = "$build/dslash_rhs/abstract/dslash_rhs_fast.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that scan stitching adds where a top chain passes from core_clk to ctrl_clk; they drive scan inputs only"

[[allow]]
what = "constant_output"
names = ["res_data[106]", "res_data[107]", "res_data[108]", "res_data[109]", "res_data[110]", "res_data[111]", "res_data[112]", "res_data[113]", "res_data[114]", "res_data[115]", "res_data[116]", "res_data[117]", "res_data[118]", "res_data[119]", "res_data[120]", "res_data[121]", "res_data[122]", "res_data[123]", "res_data[124]", "res_data[125]", "res_data[126]", "res_data[127]"]
reason = "bits 127:106 of a result word are reserved and 0 on output (interface, word format)"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the port answers only OKAY and SLVERR, whose low response bit is 0"

[[allow]]
what = "unread_input"
names = ["vec_data[106]", "vec_data[107]", "vec_data[108]", "vec_data[109]", "vec_data[110]", "vec_data[111]", "vec_data[112]", "vec_data[113]", "vec_data[114]", "vec_data[115]", "vec_data[116]", "vec_data[117]", "vec_data[118]", "vec_data[119]", "vec_data[120]", "vec_data[121]", "vec_data[122]", "vec_data[123]", "vec_data[124]", "vec_data[125]", "vec_data[126]", "vec_data[127]"]
reason = "bits 127:106 of a vector word are reserved and ignored on input (interface, word format)"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wstrb[1]", "axi_wstrb[2]", "axi_wstrb[3]", "axi_wdata[8]", "axi_wdata[9]", "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "registers sit at word addresses and every writable field lies in byte 0, so address bits 1:0, strobes 3:1 and data bits 31:8 have no effect (interface, registers)"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_clock_reset.u_core_sync.stage1_n"]
modes = ["func"]
reason = "the core reset pin enters a two-stage synchronizer on core_clk"

[[crossing]]
scheme = "reset"
from = ["ctrl_rst_n"]
to = ["u_clock_reset.u_ctrl_sync.stage1_n"]
modes = ["func"]
reason = "the control reset pin enters a two-stage synchronizer on core_clk"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "a test input: in func mode scan_en is 0, so no flop takes it, and the constraints leave it untimed there; shift mode times it against core_clk"
