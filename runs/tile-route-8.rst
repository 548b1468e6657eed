Closing run from a fresh clone: both levels to SIGNOFF PASS (release 1.0)
==========================================================================

``make signoff`` with 8 threads on a fresh clone with an empty build folder (``build/`` a new link under the cache), started at commit fb975b8 at 02:28. The clone was moved forward four times, each time before the stage whose inputs changed:

- to 16e367c during the partition's detailed route, which was stopped and started again, since that commit changes the Makefile's list of ECO inputs (the ECO's route in sessions of its own)
- to e571a86 during the partition's detailed route (the ECO route's summary line)
- to 1ad7ae8 during the top's global route (a comment in ``eco_before.tcl``)
- to c443f3f and later commits, which change no input of a stage

Every stage ran with the flow of commit 1ad7ae8, the last commit that changes an input of a stage. Its partition repeated rhs-route-6 and tile-route-7 (same final netlist and sign-off figures), and its top repeated tile-route-7 up to the detailed route (the same global-route log).

Changes since tile-route-7
--------------------------

- **The ECO's route in sessions of its own.** In tile-route-7 the top's ECO stopped on 28 shorts, each between a changed net and an untouched one. Its log shows why: after the first ``detailed_route`` stopped on DRT-1231, the second call in the same session started without reading the design again (no DRT-0150 line) and kept the router's design from the first, and its last 40 iterations did not move the 28 markers. ``flow/common/eco_procs.tcl`` now writes the database after the incremental global route and runs ``flow/common/eco_route.tcl`` on it in a new OpenROAD session for each attempt. A session that stops on DRT-1231, or ends with markers, removes the wires of the nets concerned (both nets of a short), writes the database over and asks for another attempt, up to four. The session that routes clean fills the rows, checks the placement and writes the database. The top's slow-corner pass uses the same procedure and keeps its ``LONG_DATA`` rule on the router's nets.

The fix was tried first on tile-route-7's routed top (its saved stages), with the ECO scripts of 16e367c:

.. code-block:: text

    eco route: u_right_stage/fill_data_out\[18\]$_DFFE_PP_/SE has no access point, net net12452 loses its wires
    eco route: attempt 2 took 20 min, 0 violations
    eco route: 5_4_eco, detailed route took 24 min in 2 sessions, 0 violations, 175 nets routed

The second session read the design (DRT-0150) and its 211,363 guides, and went from 866 violations in its first iteration to none in its fifth.

The flow's hold margins
-----------------------

The top's flow mode repairs hold with two margins on its inputs, which the constraints explain: stream inputs at -35 ps (flat timing counts the port budgets from a reference register ahead of the top's own) and AXI inputs at -70 ps (shift mode once timed them from ``core_clk``). A trial clone took the top from synthesis to the clock tree without both margins, on this run's partition views, and ``make input-hold`` timed both clock-tree databases at FF in each sign-off mode, on placement parasitics:

.. list-table::
   :header-rows: 1

   * - Clock-tree database, FF
     - with the margins (this run)
     - without them (trial)
   * - hold buffers added at the clock tree
     - 7,336
     - 6,126
   * - func, stream inputs
     - -5.7 ps
     - -29.7 ps (``u_vector_distribution/fill_data[66]``)
   * - func, AXI inputs
     - +69.3 ps
     - +2.3 ps (``u_axi_regs/write_index[1]``)
   * - shift, stream inputs
     - +30.7 ps
     - +9.5 ps
   * - shift, AXI inputs
     - no timed hold path
     - no timed hold path

The margins cost 1,210 hold buffers (16% of them). Without the stream margin, sign-off's own func mode reads the stream inputs 24 ps worse at the clock tree, so that margin stands for a difference that is still there, and it stays. Shift mode no longer times any hold path from the AXI inputs (their registers take scan data there), so the AXI margin's written reason no longer holds; without it, func mode keeps +2.3 ps on those inputs at the clock tree, against +69.3 ps with it. The AXI margin was kept for this run, since its removal would have been an untested change in the closing run; its reason in the constraints is out of date, which the README lists.

Partition
---------

The partition's stages repeated rhs-route-6: the same final netlist, the ECO's log lines and the same sign-off figures. Its ECO routed 14 changed nets in one session. ``signoff run signoff/dslash_rhs.toml`` in ``make signoff`` and ``signoff run signoff/dslash_rhs.toml --release -j 4`` with its own ``--out`` gave:

.. code-block:: text

    PASS  record       15 of 15 items passed, 0 s
    figures: bench_cycles_per_result=72.03 synth_cells=27809 die_area_um2=29057 core_area_um2=27598 cell_area_um2=4437.1
      wire_length_um=2.6022e+05 power_mw=55.621 period_ns=0.909 setup_slack_ns=0.018632 hold_slack_ns=0.005305 ...
    SIGNOFF PASS dslash_rhs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

(``lock`` is not applicable in a clone outside the project's folder, since the command has nothing to compare with there.)

Top
---

Every stage up to the detailed route repeated tile-route-7: global route with the same log, and a detailed route of 39 minutes (24.5 GB) with no violation. The ECO stage then ran in 41 minutes, the two-corner pass and the slow-corner pass:

.. code-block:: text

    eco: before setup -6.0 ps, hold -19.0 ps, slew 2 (2 on data nets) worst 168.1 ps of 110.0 ps, ...
    eco: 42 cells added, 45 cells to legalize
    eco: 174 nets changed
    eco route: u_right_stage/fill_data_out\[18\]$_DFFE_PP_/SE has no access point, net net12452 loses its wires
    eco route: attempt 2 took 16 min, 0 violations
    eco route: 5_4_eco, detailed route took 19 min over 2 attempts, 0 violations, 175 nets routed
    eco: after setup -12.6 ps, hold -0.8 ps, slew 2 (2 on data nets) worst 249.3 ps of 110.0 ps, ...
    eco at the slow corner: before setup -39.2 ps, 2 data pins over the slew limit
    eco at the slow corner: u_left_return/net22116 has a run of 170.7 um
    eco at the slow corner: u_axi_regs/net22118 has a run of 171.6 um
    eco at the slow corner: 44 nets changed
    eco route: 5_5_eco_slow, detailed route took 17 min over 1 attempts, 0 violations, 44 nets routed
    eco at the slow corner: after setup +20.8 ps, 0 data pins over the slew limit

The two-corner figures come from the flow's session with both corners loaded, where the control clock's latency is mixed, and repair leaves paths into the control registers out (see the Specification, ECO at the routed database). The slow-corner pass times every path with the sign-off constraints.

``signoff run signoff/dslash_tile.toml`` in ``make signoff`` gave SIGNOFF PASS:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 60 s
    PASS  clocks       13 of 13 items passed, 159 s
    PASS  power        3 of 3 items passed, 366 s
    PASS  ir           2 of 2 items passed, 792 s
    PASS  drc          3 of 3 items passed, 1581 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_result=72.03 synth_cells=10336 die_area_um2=1.9081e+05 core_area_um2=1.87e+05 cell_area_um2=3059.4
      wire_length_um=2.6105e+05 power_mw=247.21 period_ns=0.909 setup_slack_ns=0.020803 hold_slack_ns=0.007017 ...
    SIGNOFF PASS dslash_tile: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Worst paths at sign-off:

.. code-block:: text

    setup/func/SS_EOL   0.020803 ns, vec_valid to u_vector_distribution/_1052_/ENA
    setup/func/TT       0.16612 ns, vec_data[105] to u_vector_distribution/plane[4]$_SDFFE_PP0P_/D
    hold/func/FF        0.007017 ns, u_mid_stage/fill_data_out[103]$_DFFE_PP_/QN to u_right_stage/fill_data_out[103]$_DFFE_PP_/D
    hold/func/SS_EOL    0.030815 ns, u_right_return/result_valid_out[0]$_SDFF_PN0_/QN to u_right_return/result_data_out[39]$_DFFE_PP_/SI
    port_skew/func/SS_EOL/core_clk  0.040839 ns (at most 0.04545), u_vector_distribution/site[26]$_SDFFE_PP0P_/CLK at 0.6013, mean 0.5604
    drop/VSS            1.3576 % (at most 1.4), 8.55 mV at u_rhs2 (437.357, 90.775)
    drop/VDD            1.2716 % (at most 1.4), 8.01 mV at u_rhs1 (261.307, 90.391)
    slew/func/SS_EOL    0 pins over; worst u_link_prefetch/place11554/A 0.1015 ns (at most 0.11)

Against tile-eco-2, setup at ``SS_EOL`` moved from +10.1 to +20.8 ps and hold at FF from +3.3 to +7.0 ps. The top's final database has 23,739 cells of its own beside its eight macros (fill and taps aside), 13,214 of them repair buffers; the clock-tree stage added 7,336 hold buffers.

Hand-off and the project's scripts
----------------------------------

``make signoff`` then ran the hand-off, its broken-view cases and the project's scripts on the final databases, and ended with ``signoff: every step passed``:

.. code-block:: text

    readback: PASS dslash_rhs, LEF and Liberty at SS_EOL TT FF
    readback: PASS dslash_tile, LEF and Liberty at SS_EOL TT FF
    gds cells: PASS build/handoff/dslash_rhs/dslash_rhs.gds
    gds cells: PASS build/handoff/dslash_tile/dslash_tile.gds
    test-handoff-lef: the bad case failed, as it must
    test-handoff-lib: the bad case failed, as it must
    test-handoff-gds: the bad case failed, as it must
    test-handoff-notch: the bad case failed, as it must
    test-handoff-reports: the bad case failed, as it must
    four-state: PASS
    scan-shift: PASS, chain 0 1360 flops not inverted, chain 1 1360 flops not inverted
    scan-shift: dslash_tile PASS, all 10 chains
    clock layers: PASS dslash_rhs clock length above the leaf level on M5 and M6: 92.81% of 3443.05 um, at least 90.0%
    clock layers: PASS dslash_tile clock length above the leaf level on M6 and M7: 90.56% of 5099.16 um, at least 90.0%
    vt share: PASS dslash_rhs SLVT share 0.46%, at most 32%
    vt share: PASS dslash_tile SLVT share 3.50%, at most 32%
    flat timing: worst setup slack through the partition boundary 28.1 ps
    flat timing: PASS dslash_tile flat setup at the slow corner, worst slack 8.7 ps
    flat timing: worst hold slack through the partition boundary 7.0 ps
    flat timing: PASS dslash_tile flat hold at the fast corner, worst slack 5.3 ps
    signoff: every step passed

Flat setup's worst path runs from ``vec_valid`` to the enable of the clock gate ``u_vector_distribution/_1052_``, the path that is also the top's worst at sign-off (+20.8 ps there). In tile-eco-2 flat setup missed by 6.0 ps on the ``completed`` flags; with the flags behind the counters' useful-skew step they no longer bind. The clock-layer share on the final top equals the routed database's in tile-route-7, since the ECO narrows the widened guides and routes no clock net. The ten nets with the most length off M6 and M7 are those of tile-route-7's record, led by ``clknet_0_u_right_return\/_221_`` at 12.71 um.

The top's Liberty views give a rising ``core_clk`` clock tree path of 487.3 / 608.3 ps (min / max) at ``SS_EOL``, 343.7 / 429.3 ps at TT and 279.4 / 350.8 ps at FF, each written in a session with that corner alone.

Release runs
------------

``signoff run --release`` ran at each level on this run's databases, each with its own ``--out``: the partition at 04:15 (``-j 4``, beside the top's flow) and the top at 05:57 (``-j 4``, beside the top's run in ``make signoff``). Both gave SIGNOFF PASS with the release bars, with the same figures as the runs above:

.. code-block:: text

    SIGNOFF PASS dslash_rhs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  drc          3 of 3 items passed, 3918 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dslash_tile: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` is not applicable in a clone outside the project's folder; in the project's own checkout it passes (CI's runs). The deck ran on 393 of the top's 1,961 windows and 62 of the partition's 306, as in every run.

Not done
--------

- The flow mode's hold margins stay (see above). The AXI margin's reason in the constraints still names shift-mode hold, which shift mode no longer times; changing the constraints rebuilds the top from synthesis, so the comment was left for the next change to the top.
- ``runs/signoff.csv`` held the figures of earlier runs during this run, and the record check passed within its 2% bounds. ``signoff run --record`` at each level on this run's databases then wrote this run's figures into it (both SIGNOFF PASS, the record check not applicable while recording).

The layout picture, ``runs/pictures/tile-route-8.png``, is of the final top.
