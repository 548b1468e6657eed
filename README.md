# Mataram-DSLASH

Mataram-DSLASH is a streaming HISQ staggered Dirac operator tile for a lattice QCD accelerator, in ASAP7 at 1.1 GHz for a seven-year continuous-load grade. It applies the operator to four right-hand sides at once: odd-site color vectors come in on a 128-bit valid/ready stream, fat and long links on a 256-bit credit link, and even-site results leave on a 128-bit stream, one result per right-hand side every 72 cycles. The design has two levels: the partition `dslash_rhs` (eight 256x128 window banks, two multiply-accumulate lanes), hardened once and placed four times, and the top `dslash_tile` (a 256-flit link buffer in four 256x64 SRAMs, vector distribution, result collection, the sweep sequencer and an AXI4-Lite register file).

The design is **not signed off**, and release 1.0 is not declared. `signoff run` gives SIGNOFF PASS at both levels in the latest complete closing run: `dslash_rhs` (run rhs-route-6) and `dslash_tile` after the top's slow-corner ECO (run tile-eco-2: `make signoff` at commit 1e26679, resumed from the saved stages of tile-route-6, then `signoff run --record` for the top at commit d02f4c3). Two of the project's own scripts fail on that top: the non-leaf clock has 87.66% of its length on M6 and M7 against 90%, and flat setup across the hierarchy misses by 6.0 ps on eight paths into the vector distribution's completed flags.

The first `make signoff` from a fresh clone with an empty build folder (run tile-route-7, flow of commit 8e5b730) built the partition to GDS, where `signoff run --release` gives SIGNOFF PASS, and routed the top with no violation and 90.56% of its non-leaf clock on M6 and M7. It then stopped in the top's ECO stage on 28 routing shorts, so the current flow has no final top database, and the figures below for the top come from tile-eco-2. Each open item stands in `signoff/pending` with its cause.

![dslash_tile after routing: the four partitions in their slots, the hub in the upper middle slot with the link SRAMs along its top edge, and the router's notch at the upper right](doc/pictures/dslash_tile_routed.png)

## Targets and results

Each figure names the run that made it: partition figures from `signoff run` and the project's scripts on rhs-route-6 (tile-route-7 repeated that partition with the same final netlist and the same sign-off figures), top figures on tile-eco-2 (the closing run's top after its slow-corner ECO) unless the row says otherwise. The SRAMs have typical views only, so paths through them and power figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput over two output planes | at most 75.78 cycles a result | 72.03 | bench `+test=workload` in `signoff run`, both levels |
| Setup at `SS_EOL`, partition | 0 or better | +18.6 ps | rhs-route-6, signoff |
| Hold at FF, partition | 0 or better | +5.3 ps | rhs-route-6, signoff |
| Setup at `SS_EOL`, top | 0 or better | +10.1 ps (-3.7 ps on one path before the slow-corner ECO, tile-route-6) | tile-eco-2, signoff |
| Hold at FF, top | 0 or better | +3.3 ps | tile-eco-2, signoff |
| Flat setup across the hierarchy at `SS_EOL` | 0 or better | -6.0 ps on 8 paths, `vec_data` and `vec_valid` into `u_vector_distribution/completed[*]`; +47.2 ps through the partition boundary | tile-eco-2, `make flat-timing-slow` |
| Flat hold across the hierarchy at FF | 0 or better | +3.3 ps; +6.9 ps through the partition boundary | tile-eco-2, `make flat-timing-fast` |
| Clock length above the leaf level on the top two signal layers | at least 90% | 92.81% (M5, M6) partition, 87.66% (M6, M7) top; 90.56% on the routed top of tile-route-7, before its ECO, without extraction | `make clock-layers`, rhs-route-6 and tile-eco-2; the report's layer table on tile-route-7 |
| SLVT share of cells | at most 32% per level | 0.46% partition, 3.57% top | `make vt-share`, rhs-route-6 and tile-eco-2 |
| Static IR drop | 0.6% partition, 1.4% top | 0.24% VDD and 0.28% VSS partition; 1.27% VDD and 1.36% VSS top | rhs-route-6 and tile-eco-2, signoff |
| Max transition, data | 110 ps | 96.9 ps partition; 93.3 ps top | rhs-route-6 and tile-eco-2, signoff |
| Max transition, clock | 60 ps | 29.4 ps partition; 28.9 ps top | rhs-route-6 and tile-eco-2, signoff |
| Partition starting utilization | 54% | 53.47% | rhs-route-6, floorplan |
| Partition die | 166.08 x 174.96 um, at most 29,060 um2 | 29,057 um2 | rhs-route-6, signoff goals |
| Top die | at most 193,530 um2 | 190,814 um2 (522.72 x 365.04 um box, notch 172.8 x 144.72 um) | tile-eco-2, signoff goals |
| Partition cells | about 24,000 | 27,809 at synthesis, 24,886 logic cells placed | rhs-route-6, signoff |
| Top's own cells | about 13,000 | 10,336 at synthesis, 23,834 placed, 7,337 of them hold buffers added at the clock tree | tile-route-6 |
| DRC, LVS, routing | no marker beyond a stock block's | none at either level | rhs-route-6 and tile-eco-2, signoff |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | tile-eco-2, signoff mutants |
| Mutants caught, partition | 85% of 30, 70% of 20 in control | 28 of 30, 15 of 20 | rhs-route-6, signoff mutants |
| Coverage, all runs | 90% of lines and branches | partition 100% and 100%; top 100% and 99.7% | signoff coverage |
| Control outputs known after reset | no X | none unknown | `make four-state` in the closing run |
| Scan shift through every chain | each chain returns its pattern | all 10 chains of both final netlists pass | `make scan-shift-final` in the closing run |
| Hand-off views read back | each view read back, each broken view refused | pass at both levels | `make handoff` and `make test-handoff` in the closing run |

## Status

Closed: the specification, interface and review table; the bit-exact model and its precision check; the RTL of both levels; the self-checking bench (twelve runs, coverage and mutants in CI); the end-of-life Liberty set-up; constraints for both modes at both levels; full scan at both levels; inferred clock gates; the partition to SIGNOFF PASS on its frozen outline, in four closing runs, the last from a fresh clone with the release bars (tile-route-7); the top's `signoff run` with setup, hold, slews and clocks met after the slow-corner ECO (tile-eco-2); the ECO stage, with the top's slow-corner pass, as a fixed stage of `make final-LEVEL` (it completed in tile-eco-2 and stops at the top in tile-route-7, see below); the hand-off views of both levels with their read-backs; the four-state, scan shift, threshold-share and pin-table scripts on the final databases.

Open, each with its figure in `signoff/pending`:

- `make signoff` from a clean checkout stops in the top's ECO stage. Its detailed route of 175 changed nets ended on 28 shorts between data nets (hold buffers along the south edge, `rhs_result_data`, a new net on M4), after one pin had lost its access point and the router had run again (tile-route-7). The cause is not yet known. The ECO script serves both levels, so a change to it rebuilds the top from synthesis.
- The top's clock-layer share, 87.66% against 90% on tile-eco-2's final database. The long runs below M6 lay under M7 guides that the M7 straps left with one free track or none. With those guides widened by a routing cell on each side (the third attempt, tile-route-7), the routed top had 90.56% and no net over 12.7 um off M6 and M7, but that database has no ECO, final views or extraction yet.
- Flat setup across the hierarchy, -6.0 ps on tile-eco-2, on eight paths from `vec_data` and `vec_valid` into `u_vector_distribution/completed[*]` and a clock gate's enable. The top alone has +10.1 ps on them, and flat timing counts the port budget from a reference register 16 ps later than the top's sign-off does. The flow now puts the completed flags behind the tag counters' useful-skew step, which moved the flow's worst setup path at global route from -24.9 to -6.2 ps (tile-route-7). Flat timing has not been run on it.
- The top's hold repair adds 7,337 buffers at the clock tree, mostly on the scan paths and the 256 link inputs. The flow's hold margins (AXI inputs -70 ps, stream inputs -35 ps) are still in place; their removal has not been tried.

RTL freeze is declared at commit d9b68a0, the last change to `rtl/`. It guards the partition's assertions until a reset has been seen, because a gate-level run starts its registers at random, and leaves the synthesized logic as it was at commit 48da82c. A later RTL change needs a reason from a report, a review or a failing test, and is recorded with it.

Known weaknesses: eleven mutants survive (four at the top, seven in the partition), each with a reason from the RTL that no test at the tile's ports can see it (the Verification page lists them), which is an argument and not a proof. The bench's release and restart checks pin hub latencies (20 and 121 cycles), which the interface page states under Run and throughput. The bench measures throughput from the first result word less `RESULT_LATENCY`, so the window is a few cycles short of the interface's definition (about 0.01 cycles a result). The top's clock follow-up balances each partition against the registers' mean that the partition's abstract writes; with one delay buffer a step of about 21 ps, the partitions came out from 10.7 ps before to 19.6 ps after the top's registers in tile-route-6's estimate. The top's flow mode repairs hold with margins that stand for the shift mode and for flat timing (AXI inputs -70 ps, stream inputs -35 ps, core to control 110 ps without clock latency); they are flow settings, not sign-off exceptions, and their reasons are in the constraints. The partition's hold at FF is only 5.3 ps above zero, and the top's 3.3 ps. Two scan nets run 171 um below `u_rhs1`, where no row takes a buffer; they meet the slew limit only on a wide M6 wire that the slow-corner ECO lays, and a later change that reroutes them with the incremental global router puts them back on M2.

## Using it

You need the installed tools: `signoff` (the project's sign-off command), Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, KLayout, Python 3, `jq` and `tclsh`. `build/` may be a link to a cache folder.

The test command, which CI runs:

    make ci

It runs the model's own checks, the four-state simulation and its failing case, builds the end-of-life Liberty, runs `signoff --only lock,design,bench,mutants` at both levels, takes the partition through global placement with the floorplan check (and the check's own failing case), synthesizes the top and runs `signoff --early` at both levels. It ends with a line `N passed, M failed`.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs `signoff run` at both levels, writes the hand-off (`make handoff`: GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of each mode for both levels, the sign-off timing and IR-drop reports, read-backs of the views and a manifest, in `build/handoff`; the integration notes list them) with `make test-handoff`, and then runs the project's own scripts: `make four-state`, `make scan-shift-final`, `make clock-layers`, `make vt-share` and `make flat-timing`. It takes hours and runs outside CI. Stages can be run one by one (`make synth-LEVEL` to `make final-LEVEL`); `make pictures` writes the routed layout pictures; `make help` lists them.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dslash_pkg` sets `LANES` |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model, its self-test and the precision check |
| `tests/cases/` | stimulus and expected results written by `model/make_cases.py`, the floorplan check's bad case and the hand-off's broken views |
| `sdc/` | constraints by level and mode |
| `flow/` | the Tcl flow on OpenROAD-flow-scripts, by level and stage |
| `scripts/` | kit set-up, checks, CI, pictures and the hand-off |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the table of runs and a record of each |
