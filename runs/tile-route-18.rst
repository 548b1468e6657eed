Top with the power-up mend, the fill counters rebuilt and the partition detour
==============================================================================

The top was laid out from synthesis to its final views with 8 threads on the partition of rhs-route-14, whose inputs did not change. Its RTL carries the AXI4-Lite valid outputs' power-up gate (commits 81605a6 and 49ddd50) and the vector distribution's fill counters with one incrementer each (commit 3916cb9). The clock-tree stage carries a807ec7 and d1af479 for the control registers, and from commit dd18602 the step that takes nets beside a partition round it through the hub. The ECO stage runs its slow-corner pass and its hold pass in shift mode (5018817) as part of ``make final-dslash_tile``. Both levels pass sign-off on the end-of-life view. Flat setup across the hierarchy misses by 11.7 ps, so the run is not signed off as a whole (a row in ``signoff/pending``).

Attempts
--------

The first attempt stopped in the placement checks, because the multicycle path of the new valid gate named ``u_clock_reset/response_open*``, and Yosys names that register after the port that it drives:

.. code-block:: text

    place checks: FAIL constraint matches nothing: [WARNING STA-0349] instance 'u_clock_reset/response_open*' not found.

The register is named ``ctrl_response_open`` in the RTL from commit 49ddd50. The second attempt stopped in global routing after 30 extra iterations:

.. code-block:: text

    M2             1251938        126290           10.09%             1 /  0 / 292
    Total          6256769        445422            7.12%             4 /  2 / 388
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

All 292 overflows of the report's last iteration lay on one net, ``u_axi_regs/net12929`` of the scan enable's repair tree, from ``u_axi_regs/wire12930`` at (346.9, 23.6) um in the right channel to ``u_axi_regs/wire12929`` at (175.6, 23.6) um in the left one, straight across ``u_rhs1``. No horizontal layer crosses a partition and the strips below the lower ones are blocked, so its only route runs up a channel, along the hub and down the other, outside the net's bounding box. From commit dd18602 the clock-tree stage gives such a net two buffers at the hub's edge above the partition. A first try of the step ran before legalization, where the repair buffer still stood over the partition, and found nothing; it was stopped at global routing and the step now reads legalized positions. The third attempt, whose figures follow:

.. code-block:: text

    partition detour: u_axi_regs/net12929, 1 of its loads beyond u_rhs1, by buffers at (346.9, 179.1) and (175.6, 179.1)
    partition detour: 1 nets taken round a partition

Clock tree
----------

.. code-block:: text

    ctrl clock: 0 control registers moved to a near leaf, 0 wire buffers removed
    ctrl clock: divider fed from u_left_return/delaynet_8_core_clk at 411.9 ps, control registers at 663.1 ps, core registers at 664.7 ps
    clock: u_rhs0 registers at 686.6 ps, the top's at 664.2 ps, 0 delay buffers
    clock: u_rhs1 registers at 665.5 ps, the top's at 664.1 ps, 1 delay buffers
    clock: u_rhs2 registers at 664.2 ps, the top's at 664.0 ps, 1 delay buffers
    clock: u_rhs3 registers at 686.0 ps, the top's at 664.0 ps, 0 delay buffers
    clock drivers: round 2, worst clock net 49.9 ps on sram_clock_net_1_1, 0 nets over 50.0 ps, 0 drivers sized up
    clock spread: core_clk 3354 registers at a mean of 663.9 ps, earliest 627.7 ps, latest 707.3 ps
    clock spread: ctrl_clk 75 registers at a mean of 663.7 ps, earliest 604.7 ps, latest 729.0 ps at u_axi_regs/rvalid

On this placement no control register stands behind a wire buffer, so neither control-register step acts. ``u_rhs0`` and ``u_rhs3`` end 22 ps after the top's registers: the stage adds delay buffers only to a partition that is early. The useful-skew step found the vector tag's counters 5 to 14 ps after the top's registers and added none.

Routing and ECO
---------------

Global routing took 17 minutes with no overflow, and the stage's repair left no slew violation on the global routes. Its setup repair, in the two-corner session, ended at -14.4 ps on ``u_vector_distribution/fill_open``. Detailed routing took 60 minutes, from 5,409 violations after its first pass to none, at up to 23.6 GB. The ECO repaired 45 slews with 287 cells and rerouted 554 nets in one detailed route of 30 minutes; its slow-corner pass found nothing to repair, and its hold pass nothing to swap:

.. code-block:: text

    eco: after setup +1.5 ps, hold +7.0 ps, slew 0 (0 on data nets) worst 97.7 ps of 110.0 ps
    eco at the slow corner: before setup +5.1 ps, 0 data pins over the slew limit
    eco hold: 0 cells swapped, hold +5.4 ps before and +5.4 ps after, margin 2.0 ps

Sign-off
--------

The partition, ``signoff run signoff/dslash_rhs.toml`` on the tree of commit 49ddd50 and rhs-route-14's final views, gives SIGNOFF PASS (29 passed), with rhs-route-14's figures: setup +28.3 ps at ``SS_EOL``, hold +6.1 ps at FF, 55.36 mW and 29,566 placed cells.

The top, ``signoff run signoff/dslash_tile.toml --out`` (its own folder) at commit 2d60715:

.. code-block:: text

    FAIL  levels       0 of 1 items passed
            fail dslash_rhs: build/signoff/dslash_rhs/report.json says PASS, but changed since: rtl/axi_regs.sv, rtl/clock_reset.sv, rtl/dslash_tile.sv, rtl/vector_distribution.sv
    FAIL  record       14 of 17 items passed
            fail cell_area_um2: 2626, recorded as 2564.4 (within 51.3)
            fail exceptions: 13, recorded as 11 (within 0.02)
            fail setup_slack_ns: 0.00508, recorded as 0.040205 (within 0.0182)
    figures: bench_cycles_per_result=72.03 synth_cells=10235 ... cell_area_um2=2626 wire_length_um=2.521e+05 power_mw=245.25 period_ns=0.909 setup_slack_ns=0.00508 hold_slack_ns=0.005424 ...
    SIGNOFF FAIL dslash_tile (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

Every design check passed: lock, size, structure, design, parasitics, electrical, slack, corners, placement, equiv, crossings, grid, constrained, exceptions, clocks, sdc, coverage, bench, power, macros, gatesim, rtl, lvs, ir, routing, mutants (28 of 30 and 19 of 20; survivors 4, 18 and 106, the three of tile-route-17 under new draw numbers), drc (56 minutes) and goals. Setup at ``SS_EOL`` is +5.1 ps, on ``res_ready`` into ``u_result_collection/sites_done[17]``, and hold +5.4 ps, on ``axi_wvalid`` into ``u_axi_regs/w_full`` in shift mode at FF (+9.0 ps in func mode). The port registers of ``core_clk`` spread 34.9 ps from their mean at ``SS_EOL`` (45.45 ps allowed) and those of ``ctrl_clk`` 70.9 ps (90.9 ps allowed). The worst clock pin at TT, which sign-off judges, is 42.8 ps. The IR drop is 1.27% on VDD and 1.35% on VSS against 1.4%, and the tile draws 245.25 mW, each partition counted at the 55.36 mW of its own run.

Levels failed because the partition's report in the default folder came from an earlier session, before the RTL changes, and this session's partition run had its own folder. Record compares with ``runs/signoff.csv``, which holds release 1.1's figures. Both levels were then run again with ``--record``, the partition into its default folder (SIGNOFF PASS, 28 passed) and the top beside it. The top's run read the partition's report while the partition's run was rewriting that folder, so its power, ir and levels checks stopped on a missing ``build/signoff/dslash_rhs/report.json``; its other 26 checks passed again with the same figures. ``runs/signoff.csv`` was not committed from it, and keeps release 1.1's figures. A run of those three checks alone afterwards (``--only power,ir,levels`` with its own ``--out``):

.. code-block:: text

    PASS  power        3 of 3 items passed, 135 s
    PASS  ir           2 of 2 items passed, 792 s
    PASS  levels       1 of 1 items passed, 0 s
    figures: power_mw=245.25
    SIGNOFF PARTIAL dslash_tile (not signed off): 3 passed; not run: lock, design, bench, ...

No single top run gave SIGNOFF PASS on this layout.

Project scripts
---------------

.. code-block:: text

    clock slew: PASS dslash_rhs worst clock pin 51.4 ps at sram_clock_buffer_1_3/Y (rise), worst clock net 51.4 ps on sram_clock_net_1_3, 4011 pins and 424 clock nets judged, none over 60 ps
    clock slew: PASS dslash_tile worst clock pin 58.7 ps at u_axi_regs/wire12892/A (rise), worst clock net 58.7 ps on u_axi_regs/net12900, 5141 pins and 587 clock nets judged, none over 60 ps
    clock layers: PASS dslash_rhs clock length above the leaf level on M5 and M6: 93.85% of 3774.18 um, at least 90.0%
    clock layers: PASS dslash_tile clock length above the leaf level on M6 and M7: 91.23% of 4874.69 um, at least 90.0%
    vt share: PASS dslash_rhs SLVT share 0.95%, at most 32%
    vt share: PASS dslash_tile SLVT share 3.12%, at most 32%
    flat timing: FAIL dslash_tile flat setup at the slow corner, worst slack -11.7 ps
    flat timing: PASS dslash_tile flat hold at the fast corner, worst slack 1.4 ps
    scan-shift: dslash_rhs PASS, all 2 chains
    scan-shift: dslash_tile PASS, all 10 chains
    four-state: PASS
    power-up: PASS, 64 start states

The top places 17,833 cells (``make vt-share``), against 18,003 in tile-route-17, 17,024 in release 1.1 and the 15,600 aimed at. Its worst clock pin at ``SS_EOL`` is 58.7 ps, on a wire buffer of the control tree in ``u_axi_regs``, against 52.6 ps in tile-route-17.

Flat setup fails on ``res_ready`` into ``u_result_collection/sites_done[17]`` (-11.7 ps), ``[5]`` (-9.1 ps), ``[13]`` (-8.7 ps) and ``[16]`` (-7.9 ps). The vector tag's paths, tile-route-17's worst at -11.3 ps, are no longer among them. The budget of ``res_ready`` counts from ``u_rhs3/u_renorm/g_two_lanes.held_im[4]``, the register nearest the mean of every register, partitions included, and that mean lies after the top's own because ``u_rhs0`` and ``u_rhs3`` are 22 ps late. The data path takes ``res_ready`` through the counter's carry, an ``OR5x2`` and an ``OR5x1`` with a repair-buffer tree between them. The top alone meets it at sign-off. Flat hold is +1.4 ps, into ``u_left_return/result_data_out[189]``. Neither is mended in this run.

``make handoff-views``, ``make handoff-readback`` and ``make test-handoff`` ran on this run's final databases: every view was written and read back at both levels, and each broken view was refused. The sign-off reports were not copied into the hand-off and no manifest was written, since no single top run passed.

.. image:: pictures/tile-route-18.png
   :width: 60%
