# Mataram-DSLASH

Mataram-DSLASH is a streaming HISQ staggered Dirac operator tile for a lattice QCD accelerator, in ASAP7 at 1.1 GHz for a seven-year continuous-load grade. It applies the operator to four right-hand sides at once: odd-site color vectors come in on a 128-bit valid/ready stream, fat and long links on a 256-bit credit link, and even-site results leave on a 128-bit stream, one result per right-hand side every 72 cycles. The design has two levels: the partition `dslash_rhs` (eight 256x128 window banks, two multiply-accumulate lanes), hardened once and placed four times, and the top `dslash_tile` (a 256-flit link buffer in four 256x64 SRAMs, vector distribution, result collection, the sweep sequencer and an AXI4-Lite register file).

Release 1.1 is declared from run tile-route-14: one `make signoff` from a fresh clone with an empty build folder, which built both levels from synthesis to GDS with the ECO stage. The release commit is 367ae9d, the last commit that changes an input of a stage. In that run `signoff run` gives SIGNOFF PASS at `dslash_rhs` and `dslash_tile` on the end-of-life view, with and without the release bars (`--release`), and `signoff run --record` at both levels afterwards wrote `runs/signoff.csv` as committed; every one of the project's scripts passes: the four-state simulation, scan shift through every chain of both final netlists, the clock-layer share at both levels, the SLVT share, flat timing across the hierarchy at the slow and fast corners and the hand-off with its read-backs. Release 1.1 removed most of the top's repair buffers at their causes: the top places 17,024 cells against 23,739 in release 1.0, still above the 15,600 that it aimed at (a row in `signoff/pending`), and the hub draws 23.82 mW against 24.72 mW.

The main branch is past release 1.1. Both levels give SIGNOFF PASS on it (run tile-route-20 at the top), and release 1.2, one `make signoff` from a fresh clone, is still to be made. It mends five RTL defects that directed tests at the tile's ports found, each with a testbench run that fails on the old RTL: the run's end was taken a cycle early when the last site waited for room in the result buffer, so STATUS read DONE up to 82 cycles before the last result word in the bench and a START was taken then; a waiting AXI4-Lite response dropped its VALID across a core reset alone; core events of the last cycles before a core reset were lost; at `LANES` = 3 the link buffer sent only 192 of every flit's 256 bits (`make bench-lanes3` runs the bench at three lanes); and the second mend left the response valid outputs at their power-up values while the core reset holds `ctrl_clk`, so a master with its readies at 1 could take responses that it never asked for (`make power-up` runs the bench's `power_up` test from 64 random start states). It also holds both levels' clock trees to the 60 ps clock transition at `SS_EOL`, which the project's own `make clock-slew` measures (sign-off judges clock pins at TT only), and `make signoff` counts a level as signed off only on SIGNOFF PASS. Both levels are laid out with all of these changes: the partition in run rhs-route-14 and the top in run tile-route-20 (synthesis and placement of tile-route-19, then from the clock tree at commit e9dc4c4). `signoff run` gives SIGNOFF PASS at both levels on the end-of-life view, and every project script passes: the top meets setup (+26.3 ps), hold (+7.0 ps at FF), the 60 ps clock transition (44.1 ps at TT in sign-off, 51.0 ps at `SS_EOL` in `make clock-slew`) and flat timing across the hierarchy (+24.2 ps setup). Two targets are still missed, so the design meets its sign-off but not every target: the placed cells of both levels stay over their limits (29,566 against 28,800 in the partition and 18,332 against 15,600 at the top, rows in `signoff/pending`), and flat hold, +4.3 ps across the partition boundary into `u_right_return`, is under the +5 ps that a release keeps. Release 1.2 is not declared: it needs one `make signoff` from a fresh clone with an empty build folder, which has not been run on this commit. The table below gives tile-route-20's figures beside release 1.1's.

![dslash_tile after routing: the four partitions in their slots, the hub in the upper middle slot with the link SRAMs along its top edge, and the router's notch at the upper right](doc/pictures/dslash_tile_routed.png)

## Targets and results

Release 1.1's figures come from run tile-route-14 (commit 367ae9d): `signoff run` at each level in `make signoff`, and the project's scripts on that run's final databases. The main branch's come from run tile-route-20 (the top from its clock tree at commit e9dc4c4, on tile-route-19's placement and the partition of rhs-route-14): `signoff run` at both levels (the top at commit 3936f7f), and the project's scripts on the final databases. The SRAMs have typical views only, so paths through them and power figures are estimates.

| Target | Limit | Release 1.1 (tile-route-14) | Main branch (tile-route-20) | Source |
|---|---|---|---|---|
| Throughput over two output planes | at most 75.78 cycles a result | 72.03 | 72.03 | bench `+test=workload`, `signoff run` at both levels |
| Setup at `SS_EOL`, partition | 0 or better | +18.6 ps | +28.3 ps | signoff |
| Hold at FF, partition | 0 or better; a release keeps at least +5 ps | +5.3 ps | +6.1 ps | signoff |
| Setup at `SS_EOL`, top | 0 or better | +40.2 ps (`res_ready` to `u_result_collection/sites_done[9]`) | +26.3 ps (`vec_data[104]` to `u_vector_distribution/fill_open`) | signoff |
| Hold at FF, top | 0 or better; a release keeps at least +5 ps | +6.7 ps (`axi_awvalid` in shift mode); +9.9 ps in func mode | +7.0 ps (`u_axi_regs/sweep_count[2]` to `u_sweep_sequencer/sweeps_left[2]`, both modes) | signoff |
| Flat setup across the hierarchy at `SS_EOL` | 0 or better; release 1.1 kept at least +8 ps | +21.9 ps; +86.0 ps through the partition boundary | +24.2 ps; +26.5 ps through the partition boundary | `make flat-timing-slow` |
| Flat hold across the hierarchy at FF | 0 or better; a release keeps at least +5 ps | +5.3 ps; +6.1 ps through the partition boundary | **+4.3 ps**, through the partition boundary (`u_rhs2/u_renorm/result_data[34]` to `u_right_return/result_data_out[138]`), under a release's +5 ps | `make flat-timing-fast` |
| Clock length above the leaf level on the top two signal layers | at least 90% | 92.81% of 3,443 um (M5, M6) partition; 91.99% of 4,760 um (M6, M7) top | 93.85% of 3,774 um partition; 91.46% of 5,233 um top | `make clock-layers` |
| SLVT share of cells | at most 32% per level | 0.46% partition, 2.72% top | 0.95% partition, 3.89% top | `make vt-share` |
| Static IR drop | 0.6% partition, 1.4% top | 0.24% VDD and 0.28% VSS partition; 1.27% VDD and 1.36% VSS top | 0.26% VDD and 0.29% VSS partition; 1.27% VDD and 1.35% VSS top | signoff |
| Max transition, data, at `SS_EOL` | 110 ps | 96.9 ps partition; 101.0 ps top | 98.1 ps partition; 101.6 ps top | signoff |
| Max transition, clock, at TT (sign-off's corner for clock pins) | 60 ps | 29.4 ps partition; 38.3 ps top | 29.3 ps partition; 44.1 ps top | signoff |
| Max transition, clock, at `SS_EOL` | 60 ps | not measured | 51.4 ps partition at `sram_clock_buffer_1_3/Y`; 51.0 ps top at `u_axi_regs/write_index[3]` | `make clock-slew` |
| Port skew of `core_clk` at the top, `SS_EOL` | at most 45.45 ps | 41.7 ps | 41.5 ps (61.5 ps of 90.9 ps for `ctrl_clk`) | signoff |
| Partition starting utilization | 54% | 53.47% | 53.47% | floorplan |
| Partition die | 166.08 x 174.96 um, at most 29,060 um2 | 29,057 um2 | 29,057 um2 | signoff goals |
| Top die | at most 193,530 um2 | 190,814 um2 (522.72 x 365.04 um box, notch 172.8 x 144.72 um) | the same | signoff goals |
| Partition cells | about 24,000; at most 28,800 placed | 27,809 at synthesis, 34,555 placed | 27,809 at synthesis; **29,566 placed, over the 28,800** (`signoff/pending`) | signoff size, placement |
| Top's own cells | about 13,000; at most 15,600 placed | 10,336 at synthesis; **17,024 placed**, 6,559 repair buffers | 10,283 at synthesis; **18,332 placed, over the 15,600** (`signoff/pending`), with 7,732 repair buffers: 5,203 for slew, 1,985 for hold, 544 at ports | signoff size, placement; `scripts/report/repair_buffers.tcl` |
| Hub power in the workload at `SS_EOL` (the top less its four partitions) | no higher than release 1.0's 24.72 mW | 23.82 mW (246.30 mW less 4 x 55.62 mW) | 24.15 mW (245.59 mW less 4 x 55.36 mW) | signoff power at both levels |
| DRC, LVS, routing | no marker beyond a stock block's | none at either level | none at either level | signoff |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | 28 of 30, 19 of 20 | signoff mutants |
| Mutants caught, partition | 85% of 30, 70% of 20 in control | 28 of 30, 15 of 20 | 28 of 30, 15 of 20 | signoff mutants |
| Coverage, all runs | 90% of lines and branches | partition 100% and 100%; top 100% and 99.7% | the same | signoff coverage |
| Control outputs known after reset | no X | none unknown | none unknown | `make four-state` |
| Response valid outputs at power-up | 0 until a request is answered | not tested | 0 from the fourth edge in 64 of 64 random start states | `make power-up` |
| Scan shift through every chain | each chain returns its pattern | all 10 chains of both final netlists pass | the same | `make scan-shift-final` |
| Hand-off views read back | each view read back, each broken view refused | pass at both levels | views written, read back and each broken view refused at both levels; sign-off reports and manifest written | `make handoff` and `make test-handoff` |

## Releases

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | 1ad7ae8 | tile-route-8 | both levels to SIGNOFF PASS with the release bars from one `make signoff` on a fresh clone |
| 1.1 | 367ae9d | tile-route-14 | the top's repair buffers removed at their causes: 17,024 placed cells against 23,739 (13,240 repair buffers to 6,559), hub power 24.72 to 23.82 mW, clock-layer share 90.56% to 91.99%; hold cells for hold repair, scan chains stitched again by leaf clock net after the tree, the port reference read on the finished tree, hold margins by path kind, the trunk guides' end cells on the other clock layer; partition unchanged |

Every release stays buildable from its commit: clone the repository, check out the commit, link `build/` to an empty folder and run `make signoff`. A release needs nothing that the main branch added later.

## Status

Closed: the specification, interface and review table; the bit-exact model and its precision check; the RTL of both levels; the self-checking bench (twelve runs, coverage and mutants in CI); the end-of-life Liberty set-up; constraints for both modes at both levels; full scan at both levels; inferred clock gates; both levels to SIGNOFF PASS on their frozen outlines in one `make signoff` from a clean checkout, with the release bars (tile-route-8 for release 1.0, tile-route-14 for release 1.1); the ECO stage on each level's routed database, with the top's slow-corner pass and its hold passes at the fast corner in each mode, as a fixed stage of `make final-LEVEL`; the top's clock transition within 60 ps at both levels' trees (tile-route-20); the top's clock-layer share, flat timing across the hierarchy and the project's other scripts on the final databases; the hand-off views of both levels with their read-backs; the top's repair buffers cut from 13,240 to 6,559; the AXI4-Lite valid outputs' power-up gate with its random-start test.

Open, with the row of `signoff/pending`:

- Release 1.2. Both levels give SIGNOFF PASS on tile-route-20 and rhs-route-14, but they were built step by step in one build folder, not by one `make signoff` from a fresh clone, and `signoff run --release` was not run on them.

- Flat hold across the hierarchy is +4.3 ps in tile-route-20 (`make flat-timing-fast`), from `u_rhs2/u_renorm/result_data[34]` into `u_right_return/result_data_out[138]`, under the +5 ps that a release keeps. Sign-off at the top times the path on the partition's Liberty view and reads its worst hold, +7.0 ps, on another path; this path's figure there was not read. The partition's own hold is +6.1 ps. The top's hold passes read the partition's views too, so they do not see this path's flat figure.

- The top's placed cells. Release 1.1 places 17,024 cells at the top against the 15,600 that it aimed at (23,739 in release 1.0; 18,332 in tile-route-20 and 18,324 in tile-route-19). Five runs worked at the causes: the library's hold cells for hold repair and the port reference register read on the finished tree (tile-route-9, 19,620 cells); the scan chains stitched again by leaf clock net once the tree exists (tile-route-10, 18,768 after global routing); hold margins by path kind from the measured effect of routing, a fanout limit of 40 and the stock slew margin on the global routes (tile-route-11, 17,021); the AXI inputs' flow margin restored with the slow-corner ECO repairing the remaining slews (tile-route-12, 17,032); the trunk guides' end cells (tile-route-13 and the release run, 17,024). What remains is about 4,400 slew buffers on the hub's long nets, which at `SS_EOL` its x1 and x2 cells drive over the 110 ps limit after about 6 to 11 fF, and hold cells on the link inputs and the link SRAMs' inputs. runs/tile-place-2.rst lists the placement trials that did not help.

RTL freeze is declared at commit d9b68a0, the last change to `rtl/`. It guards the partition's assertions until a reset has been seen, because a gate-level run starts its registers at random, and leaves the synthesized logic as it was at commit 48da82c. A later RTL change needs a reason from a report, a review or a failing test, and is recorded with it. Commits 7cd466b and 3e41078 change the top's RTL after the freeze, each for a testbench run at the tile's ports that fails without the change (the Verification page lists the runs), and so does commit 81605a6, which closes the AXI4-Lite valid outputs at power-up for the bench's `power_up` test (`make power-up`). Commit 3916cb9 rebuilds the vector distribution's fill counters with one incrementer each, for flat timing's -11.3 ps on the vector tag's paths in tile-route-17; yosys proves the new module equal to the old one register for register. Commit 34fd149 keeps the result collection's site-count increment as a net of its own, so that `res_ready` only selects between the count and its increment, for flat timing's -11.7 ps on that path in tile-route-18; yosys proves that module equal to the old one too. The partition's RTL is unchanged.

Known weaknesses: ten mutants survive (three at the top, seven in the partition), each with a reason from the RTL that no test at the tile's ports can see it (the Verification page lists them), which is an argument and not a proof. Sign-off's mutants run the bench at `LANES` = 2, so the few lines of `link_prefetch` that only `LANES` = 3 uses are never mutated, and `make bench-lanes3` runs only the workload and pointsource tests at three lanes, because the other runs pin the link timing of two lanes. The verdict logic of `make signoff` was tried on fake verdict lines only, since a whole run takes hours. The bench's release and restart checks pin hub latencies (20 and 121 cycles), which the interface page states under Run and throughput. The bench measures throughput from the first result word less `RESULT_LATENCY`, so the window is a few cycles short of the interface's definition (about 0.01 cycles a result). The top's clock follow-up balances the levels on a forecast of the routed tree, 0.95 times the estimate for the top's part, a ratio measured on one run (tile-route-18); the top's registers move by stages of about 16 ps and a partition by delay buffers of about 21 ps, so the partitions ended within 8.6 ps of the top's registers on tile-route-20's forecast. The partition detour, the control phase register held in the hub and the ECO database's setup step each answer one layout's problem; the setup step removes buffers without timing hold, which sign-off then judges. The hold passes swap thresholds only, so a short path whose cells are all RVT stays as it is. The top's flow mode repairs hold with margins that stand for sign-off's modes (AXI inputs -20 ps for shift mode, core to control 110 ps and control to core 80 ps without clock latency); they are flow settings, not sign-off exceptions, and their reasons are in the constraints. An OpenSTA session of our own with `scan_en` held at 1 passes no clock through the inferred clock gates, so `make input-hold` times func mode only, and the top ECO's shift-mode hold pass reads the shift constraints with the scan controls free, which matched sign-off's hold figures on the four worst paths of tile-route-17 but is not sign-off's reading; release 1.0's record took its empty shift-mode result as no hold path from the AXI inputs, which tile-route-9 disproved. Margins are thin: in release 1.1 hold at FF is +5.3 ps in the partition and +6.7 ps at the top, flat hold +5.3 ps, and the top's `core_clk` port registers spread 41.7 ps against 45.45 ps; in tile-route-20 hold is +7.0 ps at the top and +4.3 ps across the hierarchy, and the top's `core_clk` port registers spread 41.5 ps against 45.45 ps. No horizontal layer crosses a partition, so the top's clock-tree stage takes a net whose pins all lie beside one partition, on both sides of it and below its top edge, round it through the hub with two buffers; a net with a pin in the hub is left to the global router's own search, and in tile-route-18 one net needed the step, in tile-route-19 and tile-route-20 none. The bench's `power_up` test passes in sign-off's RTL bench on any RTL, since that bench starts every register at 0; the left-over valid shows only from a random start, in `make power-up` and sign-off's gate-level runs.

## Using it

You need the installed tools: `signoff` (the project's sign-off command), Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, KLayout, Python 3, `jq` and `tclsh`. `build/` may be a link to a cache folder.

The test command, which CI runs:

    make ci

It runs the model's own checks, the four-state simulation and its failing case, the bench's power-up test from 64 random start states and its failing case (`make power-up`, `make test-power-up`), builds the end-of-life Liberty, runs `signoff --only lock,design,bench,mutants,coverage` at both levels, runs the testbench at `LANES` = 3 (`make bench-lanes3`), takes the partition through global placement with the floorplan check (and the check's own failing case) and the clock-transition check's failing case, synthesizes the top and runs `signoff --early` at both levels. It ends with a line `N passed, M failed`.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs `signoff run` at both levels, writes the hand-off (`make handoff`: GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of each mode for both levels, the sign-off timing and IR-drop reports, read-backs of the views and a manifest, in `build/handoff`; the integration notes list them) with `make test-handoff`, and then runs the project's own scripts: `make four-state`, `make power-up`, `make scan-shift-final`, `make clock-layers`, `make clock-slew`, `make vt-share` and `make flat-timing`. It prints each level's verdict and fails unless both levels give SIGNOFF PASS and every step passes. It takes hours and runs outside CI. Stages can be run one by one (`make synth-LEVEL` to `make final-LEVEL`); `make pictures` writes the routed layout pictures; `make help` lists them.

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
