# Mataram-DSLASH

Mataram-DSLASH is a streaming HISQ staggered Dirac operator tile for a lattice QCD accelerator, in ASAP7 at 1.1 GHz for a seven-year continuous-load grade. It applies the operator to four right-hand sides at once: odd-site color vectors come in on a 128-bit valid/ready stream, fat and long links on a 256-bit credit link, and even-site results leave on a 128-bit stream, one result per right-hand side every 72 cycles. The design has two levels: the partition `dslash_rhs` (eight 256x128 window banks, two multiply-accumulate lanes), hardened once and placed four times, and the top `dslash_tile` (a 256-flit link buffer in four 256x64 SRAMs, vector distribution, result collection, the sweep sequencer and an AXI4-Lite register file).

The design is **not signed off**. The partition passes sign-off: `signoff run` gives SIGNOFF PASS for `dslash_rhs` (run rhs-route-5). The top does not: in the closing run (tile-route-4, `make signoff` in a fresh clone, partition built at commit bef3f23, top at df8d97b, sign-off at a774ac0) it misses setup by 9.2 ps on the vector tag's paths, keeps two data slews at up to 117 ps, and has 84.01% of its non-leaf clock on M6 and M7 against 90%. Flat setup fails on the same tag paths. The misses stand in `signoff/pending`.

![dslash_tile after routing: the four partitions in their slots, the hub in the upper middle slot with the link SRAMs along its top edge, and the router's notch at the upper right](doc/pictures/dslash_tile_routed.png)

## Targets and results

Each figure names the run that made it: partition figures from `signoff run` and the project's scripts on rhs-route-5, top figures on tile-route-4, both in the closing run. The SRAMs have typical views only, so paths through them and power figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput over two output planes | at most 75.78 cycles a result | 72.03 | bench `+test=workload` in `signoff run`, both levels |
| Setup at `SS_EOL`, partition | 0 or better | +18.7 ps | rhs-route-5, signoff |
| Hold at FF, partition | 0 or better | +5.5 ps | rhs-route-5, signoff |
| Setup at `SS_EOL`, top | 0 or better | -9.2 ps on 22 endpoints, `vec_data[105]` to `u_vector_distribution` | tile-route-4, signoff |
| Hold at FF, top | 0 or better | +8.6 ps | tile-route-4, signoff |
| Flat setup across the hierarchy at `SS_EOL` | 0 or better | -35.9 ps on the same paths; +83.8 ps through the partition boundary | tile-route-4, `make flat-timing-slow` |
| Flat hold across the hierarchy at FF | 0 or better | +5.4 ps; +14.4 ps through the partition boundary | tile-route-4, `make flat-timing-fast` |
| Clock length above the leaf level on the top two signal layers | at least 90% | 92.81% (M5, M6) partition, 84.01% (M6, M7) top | `make clock-layers`, rhs-route-5 and tile-route-4 |
| SLVT share of cells | at most 32% per level | 0.42% partition, 2.46% top | `make vt-share`, rhs-route-5 and tile-route-4 |
| Static IR drop | 0.6% partition, 1.4% top | 0.24% VDD and 0.28% VSS partition; 1.27% VDD and 1.36% VSS top | rhs-route-5 and tile-route-4, signoff |
| Max transition, data | 110 ps | 96.9 ps partition; 117.1 ps on 2 pins, top | rhs-route-5 and tile-route-4, signoff |
| Max transition, clock | 60 ps | pass at both levels | rhs-route-5 and tile-route-4, signoff |
| Partition starting utilization | 54% | 53.47% | rhs-route-5, floorplan |
| Partition die | 166.08 x 174.96 um, at most 29,060 um2 | 29,057 um2 | rhs-route-5, signoff goals |
| Top die | at most 193,530 um2 | 190,814 um2 (522.72 x 365.04 um box, notch 172.8 x 144.72 um) | tile-route-4, signoff goals |
| Partition cells | about 24,000 | 27,809 at synthesis, 24,886 logic cells placed | rhs-route-5, signoff |
| Top's own cells | about 13,000 | 23,530 placed, about 13,060 of them repair buffers (5,070 slew, 7,440 hold) | tile-route-4 |
| Cells of both levels | about 109,000 | 109,330 | tile-route-4, signoff levels |
| DRC, LVS, routing | no marker beyond a stock block's | none at either level | rhs-route-5 and tile-route-4, signoff |
| Mutants caught, top | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | tile-route-4, signoff mutants |
| Mutants caught, partition | 85% of 30, 70% of 20 in control | 28 of 30, 15 of 20 | rhs-route-5, signoff mutants |
| Coverage, all runs | 90% of lines and branches | partition 100% and 100%; top 100% and 99.7% | signoff coverage |
| Control outputs known after reset | no X | none unknown | `make four-state` in the closing run |
| Scan shift through every chain | each chain returns its pattern | all 10 chains of both final netlists pass | `make scan-shift-final` in the closing run |

## Status

Closed: the specification, interface and review table; the bit-exact model and its precision check; the RTL of both levels; the self-checking bench (twelve runs, coverage and mutants in CI); the end-of-life Liberty set-up; constraints for both modes at both levels; full scan at both levels; inferred clock gates; the partition to SIGNOFF PASS on its frozen outline; the top to GDS with no routing or DRC marker, IR drop within its share and flat hold met; the four-state, scan shift, threshold-share and flat-timing scripts on the final databases.

Open, each with its figure in `signoff/pending`:

- The top's setup on the vector tag (`vec_data[105]` and neighbours) into the vector distribution's counters, -9.2 ps at sign-off and -35.9 ps flat. The counters are clocked 82 ps before the port registers' mean that the budget counts from.
- Two data slews at the top, up to 117.1 ps, on long horizontal nets above the lower partitions. The ECO stage removes them on a copy (tile-eco-1); a closing run with it is still to come.
- The top's clock-layer share, 84.01% against 90%. The global router routes trunk nets that drive clock gates in the signal range, and one gated tree's root net runs wholly below M6 for a reason not yet found.
- The ECO stage (`make eco-LEVEL`), which `make final-LEVEL` now always runs, repairs slews on extracted parasitics, legalizes only the new cells and routes only the nets that it changed, with the few neighbours that the router takes up. It keeps the routed database when nothing needs repair. The closing run (tile-route-4) was built before it and did not use it. On a copy of that run's routed top it added 31 buffers, routed the 65 changed nets to no violation in 28 minutes and brought the two slews to 103.8 ps at worst (run tile-eco-1). It has no setup repair, so the top's setup miss stays until its cause is fixed.
- The top's hold repair adds about 7,440 buffers, mostly on the scan paths and the 256 link inputs, and slew repair about 5,070, so the top has 23,530 cells against a plan of about 13,000.

RTL freeze is declared at commit d9b68a0, the last change to `rtl/`. It guards the partition's assertions until a reset has been seen, because a gate-level run starts its registers at random, and leaves the synthesized logic as it was at commit 48da82c. A later RTL change needs a reason from a report, a review or a failing test, and is recorded with it.

Known weaknesses: ten mutants survive, each with a reason from the RTL that no test at the tile's ports can see it (doc/verification.rst lists them), which is an argument and not a proof. The bench's release and restart checks pin hub latencies (20 and 121 cycles), which the interface page states under Run and throughput. The bench measures throughput from the first result word less `RESULT_LATENCY`, so the window is a few cycles short of the interface's definition (about 0.01 cycles a result). The top's clock follow-up balances each partition against the top's registers from the middle of the two insertion figures of the partition's Liberty view (234.6 ps), while the partition's registers sit at a mean of 259.9 ps, so the partitions are about 25 ps later than intended. The top's flow mode still repairs hold with margins that stand for the shift mode and for flat timing (AXI inputs -70 ps, stream inputs -35 ps, core to control 110 ps without clock latency); they are flow settings, not sign-off exceptions, and their reasons are in the constraints. Flat hold is only 5.4 ps above zero and the partition's hold at FF only 5.5 ps.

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
