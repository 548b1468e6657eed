# Mataram-DSLASH

Mataram-DSLASH is a streaming HISQ staggered Dirac operator tile for a lattice QCD accelerator, in ASAP7 at 1.1 GHz for a seven-year continuous-load grade. It applies the operator to four right-hand sides at once: odd-site color vectors come in on a 128-bit valid/ready stream, fat and long links on a 256-bit credit link, and even-site results leave on a 128-bit stream, one result per right-hand side every 72 cycles. The design has two levels: the partition `dslash_rhs` (eight 256x128 window banks, two multiply-accumulate lanes), hardened once and placed four times, and the top `dslash_tile` (a 256-flit link buffer in four 256x64 SRAMs, vector distribution, result collection, the sweep sequencer and an AXI4-Lite register file).

The design is **not signed off**. Both levels have reached GDS and a full `signoff run` in both modes. The partition as `make` builds it now (run rhs-route-4) passes 26 checks and misses electrical by two read-multiplexer pins at 114 ps against 110 ps. The top built on it (run tile-route-3) passes every other check, timing and IR drop included, and misses electrical by four pins at up to 118 ps; its `levels` check stays open on the partition's miss. Flat timing across both levels passes. The top's non-leaf clock has 83.97% of its length on M6 and M7 against 90%. The misses stand in `signoff/pending`.

![dslash_tile after routing: the four partitions in their slots, the hub in the upper middle slot with the link SRAMs along its top edge, and the router's notch at the upper right](doc/pictures/dslash_tile_routed.png)

## Targets and results

Each figure names the run that made it. Partition figures are from `signoff run` and the project's scripts on run rhs-route-4, top figures from the same on tile-route-3 (all synthesized from the RTL of commit 48da82c). The SRAMs have typical views only, so paths through them and power figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput over two output planes | at most 75.78 cycles a result | 72.03 | bench `+test=workload` in `signoff run` of rhs-route-4 |
| Setup at `SS_EOL`, func, partition | 0 or better | +13.0 ps | rhs-route-4, signoff |
| Hold at FF, func, partition | 0 or better | +14.7 ps | rhs-route-4, signoff |
| Setup and hold at every corner and mode, top | 0 or better | pass (36 of 36 items): setup +30.1 ps at `SS_EOL`, hold +3.9 ps at FF, timed by the partition's views | tile-route-3, signoff |
| Flat setup across the hierarchy at `SS_EOL` | 0 or better | +3.9 ps, through the partition boundary | tile-route-3, `make flat-timing-slow` |
| Flat hold across the hierarchy at FF | 0 or better | +3.9 ps; +12.0 ps through the partition boundary | tile-route-3, `make flat-timing-fast` |
| Clock length above the leaf level on the top two signal layers | at least 90% | 94.64% (M5, M6) partition, 83.97% (M6, M7) top | `make clock-layers` on rhs-route-4 and tile-route-3 |
| SLVT share of cells | at most 32% per level | 0.44% partition, 2.44% top | `make vt-share` on rhs-route-4 and tile-route-3 |
| Static IR drop | 0.6% partition, 1.4% top | 0.28% partition; 1.36% VSS and 1.27% VDD top | rhs-route-4 and tile-route-3, signoff |
| Max transition, data | 110 ps | 114.1 ps on 2 read multiplexer pins, partition; 118.3 ps on 4 pins, top | rhs-route-4, tile-route-3, signoff electrical |
| Max transition, clock | 60 ps | pass at both levels | rhs-route-4, tile-route-3, signoff clocks |
| Partition starting utilization | 54% | 54% | rhs-route-4 |
| Partition cells | about 24,000 | 27,809 at synthesis, 34,746 placed (24,886 logic cells) | rhs-route-4 |
| Partition die | about 166 um square | 166.08 x 174.96 um | rhs-route-4 |
| Top's own cells | about 13,000 | 23,690 routed, 13,198 of them repair buffers (3,100 for hold) | tile-route-3 |
| Cells of both levels | about 109,000 | 109,330 | tile-route-3, signoff levels |
| Top outline | L of about 3:2, notch a third by two fifths | 522.72 x 365.04 um, notch 172.8 x 144.72 um | tile-route-3 |
| DRC, LVS, routing | no marker beyond a stock block's | none at either level | rhs-route-4, tile-route-3, signoff |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | `signoff --only mutants` |
| Mutants caught, partition | 85% of 30, 70% of 20 in control | 28 of 30, 15 of 20 | rhs-route-4, signoff mutants |
| Coverage, all runs | 90% of lines and branches | partition 100% and 100%; top 100% and 314 of 315 | `signoff --only coverage` |
| Control outputs known after reset | no X | none unknown over 1,400 cycles | `make four-state` |
| Scan shift through every chain | each chain returns its pattern | all 12 chains pass on the final netlists of both levels | `tests/scan_shift/run.sh --final` on rhs-route-4 and tile-route-3 |

## Status

Closed: the specification, interface and review table; the bit-exact model and its precision check; the RTL of both levels; the self-checking bench (twelve runs, coverage and mutants in CI); the end-of-life Liberty set-up; constraints for both modes at both levels; full scan at both levels (two chains of 1,360 in each partition, two of 1,714 at the top with one lockup latch); inferred clock gates; clock trees with the SRAMs and the control clock balanced on the register tree; routing with no marker, GDS and a full `signoff run` at both levels; timing at both levels in both modes and at every corner, and flat timing across them (tile-route-3); the four-state, scan shift, clock-layer, threshold-share and flat-timing scripts on the routed databases; static IR drop at both levels (0.28% partition, rhs-route-4; 1.36% top, tile-route-3).

Open, each with its figure in `signoff/pending`:

- Data slews at both levels. The partition of rhs-route-4 has two read-multiplexer pins at 114 ps. The top of tile-route-3 has four pins at up to 118 ps, after a slew repair on the global routes that took tile-route-2's 45 pins at up to 284 ps down to four. The ECO stage on the routed database (`make eco-LEVEL`, used by `make final-LEVEL ECO=1`) repairs on extracted parasitics and routes the block again; it has not been run yet, since a full reroute of the top takes about 70 minutes.
- The top's clock-layer share, 83.97% against 90% (tile-route-3). With M7 in the signal range, the global router puts vertical legs of trunk nets without a non-default rule on M5 or M4, and pin connections on the lower layers take about 9.5% of the length. A trial global route with signals up to M6 read 94.67% on the guides, which projects to about 85% routed, so no fix is in the flow yet.
- The top's `levels` check stays open while the partition's run is open.
- The top's hold repair adds about 3,100 buffers, mostly on the scan paths and the 256 link inputs, and slew repair some 10,000 more, so the top has 23,690 cells against a plan of about 13,000.

RTL freeze is declared at commit d9b68a0, the last change to `rtl/`. It guards the partition's assertions until a reset has been seen, because a gate-level run starts its registers at random, and leaves the synthesized logic as it was at commit 48da82c. A later RTL change needs a reason from a report, a review or a failing test, and is recorded with it.

Known weaknesses: ten mutants survive, each with a reason from the RTL that no test at the tile's ports can see it, not a proof. In the partition, lane 0's end-of-site flags (#13, #94, #98, #102, #104: lane 1 runs one cycle behind, and renorm reads the held row-0 register only when it still holds lane 0's value), bit 2 of the latched reference exponent (#27: it toggles only between loads, which renorm never samples) and the look-ahead `next_site` term (#93). At the top, the left `plane_read_done` bit (#3: the four partitions' pulses coincide), a stuck write enable of link SRAM 2 (#18: the extra write hits the row being read, which is refilled before it is read again), an accumulator write outside `term_valid` (#104: only in idle cycles, cleared by the next site's first term) and the look-ahead count's reset (#111: no look-ahead starts before `sweep_start`). The bench's release and restart checks pin hub latencies (20 and 121 cycles), which the interface page states under Run and throughput. The bench measures throughput from the first result word less `RESULT_LATENCY`, so the window is a few cycles short of the interface's definition (about 0.01 cycles a result). tile-route-3 was built by `make` on the partition of rhs-route-4; the top's `config.mk` gained its global-route hook while that run was in placement, before the stage that reads it, so the next `make` of the top starts again from synthesis. The top's flow mode repairs hold with margins that stand for the shift mode and for flat timing (AXI inputs -70 ps, stream inputs -35 ps, core to control 110 ps without clock latency); they are flow settings, not sign-off exceptions, and their reasons are in the constraints. They stand in for a tree that would bring the top's registers level with the partitions': in tile-route-2 the top's mean clock arrival was 31 to 45 ps after the partitions' registers, and the top's tree is not yet balanced to the partitions' measured latency. Flat setup and hold are both only 3.9 ps above zero.

## Using it

You need the installed tools: `signoff` (the project's sign-off command), Verilator, Icarus Verilog, Yosys with `read_slang`, OpenROAD, OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, KLayout, Python 3, `jq` and `tclsh`. `build/` may be a link to a cache folder.

The test command, which CI runs:

    make ci

It runs the model's own checks, the four-state simulation and its failing case, builds the end-of-life Liberty, runs `signoff --only lock,design,bench,mutants` at both levels, takes the partition through global placement with the floorplan check (and the check's own failing case), synthesizes the top and runs `signoff --early` at both levels. It ends with a line `N passed, M failed`.

`make signoff` rebuilds both levels from a clean checkout to GDS, writes the hand-off views (`make handoff`: the partition's GDS, LEF, Liberty per corner, netlist, SPEF and SDC, and the top's GDS, netlist, SPEF and SDC), runs `signoff run` at both levels and then the project's own scripts: `make four-state`, `make scan-shift-final`, `make clock-layers`, `make vt-share` and `make flat-timing`. It takes hours and runs outside CI. Stages can be run one by one (`make synth-LEVEL` to `make final-LEVEL`); `make pictures` writes the routed layout pictures; `make help` lists them.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `dslash_pkg` sets `LANES` |
| `tb/` | the top-level testbench |
| `model/` | the bit-exact reference model, its self-test and the precision check |
| `tests/cases/` | stimulus and expected results written by `model/make_cases.py`, and the floorplan check's bad case |
| `sdc/` | constraints by level and mode |
| `flow/` | the Tcl flow on OpenROAD-flow-scripts, by level and stage |
| `scripts/` | kit set-up, checks, CI and pictures |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the table of runs and a record of each |
