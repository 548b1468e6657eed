Top with the levels balanced, the site count's increment apart and a setup step on the ECO's database
=====================================================================================================

The top was laid out from synthesis to its final views with 8 threads on the partition of rhs-route-14, whose inputs did not change, at commit 817b61b. Against tile-route-18 it carries the site count's increment as a net of its own (commit 34fd149), the clock-tree stage that brings the top's registers level with the latest partition and gives the site count and ``fill_open`` useful skew (9c94b36), the control phase register held in the hub above the control pins' channel through global placement (576edf7), the ECO's slow-corner pass repairing setup under 10 ps (275b2d1), and a step on the ECO's database that repairs setup with buffer removal and can add useful skew (817b61b). Setup, hold and flat timing now pass. The top's sign-off fails on the clock transition at TT, at six registers of one control-tree net, which the project's ``make clock-slew`` also finds at ``SS_EOL``, so the run is not signed off.

Attempts
--------

The first attempt placed ``u_clock_reset/ctrl_phase`` with the other control-reset registers at the foot of the left channel, beside the AXI4-Lite port, at (174.4, 16.7) um, while the ``ctrl_phase`` output stands at the right channel's mouth at (348.3, 0) um. No route runs below a partition, so the output's net went up the left channel, through two detour buffers along the hub and down the right channel. OpenSTA at ``SS_EOL`` on that attempt's global-route database, with placement parasitics:

.. code-block:: text

    ctrl_phase (output)                  1292.66 1398.66 -106.00 (VIOLATED)

The path took 490 ps from the register's clock pin to the port, and the register's own leaf came 85 ps after the core registers' mean over a 190 um wire to the south edge. That attempt was stopped in detailed routing. From commit 576edf7 a step before global placement holds the register in the hub's first row above the right channel:

.. code-block:: text

    place before: u_clock_reset/ctrl_phase$_SDFF_PN0_ held at (349.326, 177.660)

The second attempt, whose figures follow, ran from synthesis at that commit.

Clock tree
----------

.. code-block:: text

    clock: top registers forecast at 636.1 ps, the latest partition u_rhs0 at 679.0 ps, 0 top stages
    clock: top stage 1 on 21 branches
    clock: top stage 2 on 21 branches
    clock: top registers forecast at 672.0 ps, the latest partition u_rhs0 at 679.0 ps, 2 top stages
    ctrl clock: divider fed from u_left_return/delaynet_9_core_clk at 439.7 ps, control registers at 691.8 ps, core registers at 707.4 ps
    clock: u_rhs0 registers forecast at 679.0 ps, the top's at 670.4 ps, 0 delay buffers
    clock: u_rhs1 registers forecast at 672.3 ps, the top's at 670.3 ps, 2 delay buffers
    clock: u_rhs2 registers forecast at 670.6 ps, the top's at 670.2 ps, 2 delay buffers
    clock: u_rhs3 registers forecast at 678.4 ps, the top's at 670.2 ps, 0 delay buffers
    clock spread: core_clk 3354 registers at a mean of 705.4 ps, earliest 669.0 ps, latest 766.6 ps at u_vector_distribution/fill_bank[1]
    clock spread: ctrl_clk 75 registers at a mean of 691.7 ps, earliest 627.7 ps, latest 753.3 ps at u_axi_regs/w_full

The top's registers, forecast 43 ps before ``u_rhs0`` on this placement, got two stages on their 21 branches: the register tree's root and 20 clock gates on the core tree. ``u_rhs1`` and ``u_rhs2`` then got two delay buffers each, and all four partitions end 0.4 to 8.6 ps after the top's registers on the forecast. The useful-skew step gave one buffer to six of the 16 leaves of the vector tag's counters and flags and of the site count, and none to the others, which lay 11 to 28 ps after the top's registers on the estimate. The hold repair of this stage added 1,044 hold buffers, against 546 in tile-route-18.

The same stage moved the control tree's ``u_axi_regs/max_length12826`` 52.6 um to its one load at (174.7, 145.5) um. The step that brings the control tree's last drivers to their registers passes over wire buffers, which stand halfway along a long wire, but not over the buffers that ``repair_clock_nets`` names ``max_length``, so this one left 75 um of wire between its driver ``u_axi_regs/wire12827`` at (185.7, 220.1) um and itself, on a net with six control registers:

.. code-block:: text

    clock drivers: round 2, worst clock net 92.9 ps on u_axi_regs/net12826, 1 nets over 50.0 ps, 0 drivers sized up

Routing and ECO
---------------

Global routing took 10 minutes with no overflow, 286,191 um. Its setup repair, in the two-corner session, ended at -31.1 ps on ``u_vector_distribution/plane[7]``. Detailed routing took 67 minutes, from 5,972 violations after its first pass to none, at up to 23.8 GB. The ECO's first pass repaired 24 slews with 156 cells and rerouted 309 nets in 38 minutes over two attempts, the first of which stopped on a pin without access point (DRT-1231). Its slow-corner pass found 12 endpoints under 25 ps but changed only two nets by a pin swap, and its hold pass nothing:

.. code-block:: text

    eco: after setup -5.3 ps, hold +4.8 ps, slew 0 (0 on data nets) worst 103.6 ps of 110.0 ps
    eco at the slow corner: setup slack ps, SS_EOL             -3.1       -3.4
    eco hold: 0 cells swapped, hold +2.0 ps before and +2.0 ps after, margin 2.0 ps

The path left at -3.4 ps ran from ``vec_data[104]`` into ``u_vector_distribution/plane[7]`` through three ``BUFx6f`` that each drove a single gate input. The step on the ECO's database (``make skew-dslash_tile``) repaired setup to 10 ps with buffer removal: it removed 13 buffers, added 4 and resized 7, so no register needed useful skew, and it rerouted 29 nets in 31 minutes:

.. code-block:: text

    eco skew: after setup repair +10.9 ps on the global-route estimate of changed nets
    eco skew: 0 leaf nets with registers under 10.0 ps from an input port
    eco skew: setup slack ps, SS_EOL             -3.4       28.2

Sign-off
--------

The partition, ``signoff run signoff/dslash_rhs.toml --record`` on commit 275b2d1 and rhs-route-14's final views, gives SIGNOFF PASS (28 passed), with the figures of rhs-route-14: setup +28.3 ps at ``SS_EOL``, hold +6.1 ps at FF, 55.36 mW and 29,566 placed cells. ``runs/signoff.csv`` kept the partition's figures unchanged.

The top, ``signoff run signoff/dslash_tile.toml --record`` at commit 817b61b, after the partition's run:

.. code-block:: text

    FAIL  clocks       11 of 13 items passed, 249 s
            fail slew/func/TT: 73.443 ps (at most 60), u_axi_regs/start_request$_SDFF_PN0_/CLK; 6 of 3430 pins over
            fail slew/shift/TT: 73.443 ps (at most 60), u_axi_regs/start_request$_SDFF_PN0_/CLK; 6 of 3430 pins over
    PASS  drc          3 of 3 items passed, 2479 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL dslash_tile (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: lock, placement, size, structure, design, crossings, parasitics, electrical, slack, corners, equiv, bench, constrained, grid, exceptions, gatesim, sdc, coverage, macros, power, rtl, mutants (28 of 30 and 19 of 20; survivors 4, 18 and 107, the three of tile-route-18 under new draw numbers), ir, routing, lvs, levels, goals and drc. Setup at ``SS_EOL`` is +28.2 ps, on ``vec_data[104]`` into ``u_vector_distribution/plane[2]``, and hold at FF +2.0 ps in both modes, on ``u_axi_regs/sweep_count[2]`` into ``u_sweep_sequencer/sweeps_left[2]``. The port registers of ``core_clk`` spread 40.8 ps from their mean at ``SS_EOL`` (45.45 ps allowed), at ``u_vector_distribution/fill_addr[2]``, and those of ``ctrl_clk`` 60.9 ps (90.9 ps allowed). The IR drop is 1.27% on VDD and 1.35% on VSS against 1.4%, and the tile draws 245.59 mW, each partition counted at the 55.36 mW of its own run. The synthesized top has 10,283 cells and places 18,324. ``runs/signoff.csv`` now holds this run's figures for the top.

The rows ``dslash_tile:clocks:slew/func/TT`` and ``slew/shift/TT`` of ``signoff/pending`` were written after this run had started. ``signoff run --only clocks`` with its own ``--out`` afterwards takes them: ``OPEN  clocks  11 of 13 items passed``, and SIGNOFF PARTIAL, as for any ``--only`` run.

Project scripts
---------------

.. code-block:: text

    clock slew: PASS dslash_rhs worst clock pin 51.4 ps at sram_clock_buffer_1_3/Y (rise), worst clock net 51.4 ps on sram_clock_net_1_3, 4011 pins and 424 clock nets judged, none over 60 ps
    clock slew: FAIL dslash_tile worst clock pin 94.0 ps at u_axi_regs/max_length12826/A (rise), worst clock net 94.0 ps on u_axi_regs/net12826, 5269 pins and 650 clock nets judged: 7 clock pins on 1 nets over 60 ps
    clock layers: PASS dslash_rhs clock length above the leaf level on M5 and M6: 93.85% of 3774.18 um, at least 90.0%
    clock layers: PASS dslash_tile clock length above the leaf level on M6 and M7: 91.51% of 5228.21 um, at least 90.0%
    vt share: PASS dslash_rhs SLVT share 0.95%, at most 32%
    vt share: PASS dslash_tile SLVT share 3.89%, at most 32%
    flat timing: PASS dslash_tile flat setup at the slow corner, worst slack 25.7 ps
    flat timing: PASS dslash_tile flat hold at the fast corner, worst slack 2.0 ps
    scan-shift: dslash_rhs PASS, all 2 chains
    scan-shift: dslash_tile PASS, all 10 chains
    pin table: PASS 643 ports in 35 rows

``make four-state`` and ``make power-up`` passed in the CI rehearsals at commits 275b2d1 and 817b61b. ``make handoff-views``, ``make handoff-readback`` and ``make test-handoff`` ran on this run's final databases: every view was written and read back at both levels, and each broken view was refused. The sign-off reports were not copied into the hand-off and no manifest was written, since the top's run did not pass. The pin table is unchanged.

The top has 7,724 repair buffers (``scripts/report/repair_buffers.tcl``): 5,196 for slew, 1,984 for hold and 544 at ports, against 7,290 in tile-route-18. Flat setup passes at +25.7 ps into ``u_vector_distribution/plane[2]``, and flat hold at +2.0 ps, into ``u_sweep_sequencer/sweeps_left[2]``, under the +5 ps that a release keeps.

The clock transition misses on one net of the control tree, ``u_axi_regs/net12826``: the clock-tree stage moved ``u_axi_regs/max_length12826``, a buffer that the wire repair had put halfway along the net, to its one load (see Clock tree). The step that moves the control tree's last drivers is to pass over such buffers as over wire buffers, which needs a new layout from the clock tree; an ECO on this database was not tried.

.. image:: pictures/tile-route-19.png
   :width: 60%
