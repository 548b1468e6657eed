Top with the control tree's wire repair buffers left in place and hold passes in both modes
===========================================================================================

The top was laid out again from its clock tree to its final views with 8 threads at commit e9dc4c4, on the partition of rhs-route-14, whose inputs did not change. Synthesis, floorplan and placement are tile-route-19's, since their inputs did not change either. Against tile-route-19 it carries two changes of the flow, both in commit e9dc4c4:

- The clock-tree step that brings the control tree's last drivers to their registers passes over the wire repair's ``max_length`` buffers, as it did over its ``wire`` buffers, so such a buffer stays halfway along its long wire.
- The ECO's hold pass at the fast corner alone runs once in func mode and once in shift mode, and swaps thresholds on each path with less than 6 ps of hold, not 2 ps.

Clock tree
----------

.. code-block:: text

    clock: top registers forecast at 672.0 ps, the latest partition u_rhs0 at 679.0 ps, 2 top stages
    ctrl clock: clkbuf_2_3_0_ctrl_clk_regs moved 50.4 um to its 13 loads at (204.2, 190.4)
    ctrl clock: 1 control tree drivers moved to their registers
    ctrl clock: divider fed from u_left_return/delaynet_9_core_clk at 439.7 ps, control registers at 690.8 ps, core registers at 707.4 ps
    clock drivers: round 2, worst clock net 49.7 ps on sram_clock_net_2_1, 0 nets over 50.0 ps, 0 drivers sized up
    clock spread: core_clk 3354 registers at a mean of 705.4 ps, earliest 669.0 ps, latest 766.6 ps at u_vector_distribution/fill_bank[1]
    clock spread: ctrl_clk 75 registers at a mean of 690.7 ps, earliest 627.7 ps, latest 753.3 ps at u_axi_regs/w_full

``u_axi_regs/max_length12826`` stayed where the wire repair put it, and the worst clock net on the estimate at the slow corner is 49.7 ps, against 92.9 ps on ``u_axi_regs/net12826`` in tile-route-19. The top stages, the partitions' delay buffers and the useful skew came out as in tile-route-19. The hold repair of this stage inserted 1,986 hold buffers at 1,355 endpoints.

Routing and ECO
---------------

Global routing took 12 minutes with no overflow, 286,717 um, and its setup repair, in the two-corner session, ended at -31.1 ps on ``u_vector_distribution/plane[7]``, as in tile-route-19. Detailed routing took 75 minutes, from 6,005 violations after its first pass to none, at up to 22.4 GB. The ECO's first pass repaired 27 slews with 141 cells and rerouted 291 nets in one detailed route of 45 minutes. Its slow-corner pass changed two nets and rerouted them in 34 minutes. The hold passes at the fast corner alone:

.. code-block:: text

    eco: after setup -5.3 ps, hold +6.2 ps, slew 0 (0 on data nets) worst 101.6 ps of 110.0 ps
    eco at the slow corner: setup slack ps, SS_EOL             -1.7       -1.6
    eco hold: before hold +3.1 ps in func mode at FF
    eco hold: u_sweep_sequencer/_762_ from OR3x1_ASAP7_75t_L to OR3x1_ASAP7_75t_R for u_sweep_sequencer/sweeps_left[2]$_SDFFE_PN0P_/D at +3.1 ps
    eco hold: 1 cells swapped in func mode, hold +3.1 ps before and +7.0 ps after, margin 6.0 ps
    eco hold: 0 cells swapped in shift mode, hold +7.0 ps before and +7.0 ps after, margin 6.0 ps

The two-corner session read +6.2 ps of hold where the func pass, with the fast corner alone, read +3.1 ps on the path from ``u_axi_regs/sweep_count[2]``, a control register. The step on the ECO's database (``make skew-dslash_tile``) removed 14 buffers, added 5 and resized 15, found one register under 10 ps from an input port whose clock already stood 24.2 ps after the mean, so it added no skew buffer, and rerouted 50 nets in 33 minutes:

.. code-block:: text

    eco skew: after setup repair +5.0 ps on the global-route estimate of changed nets
    eco skew: 1 registers on u_vector_distribution/tag_skew_6_112989 at 699.7 ps, latest moved 699.7 ps, against the mean 675.5 ps, worst slack +5.0 ps, 0 buffers
    eco skew: setup slack ps, SS_EOL             -1.6       26.3

Sign-off
--------

The partition, ``signoff run signoff/dslash_rhs.toml --record`` at commit 5e91790 on rhs-route-14's final views, gives SIGNOFF PASS (28 passed), with the figures of rhs-route-14: setup +28.3 ps at ``SS_EOL``, hold +6.1 ps at FF, 55.36 mW and 29,566 placed cells. ``runs/signoff.csv`` kept the partition's figures unchanged.

The top, ``signoff run signoff/dslash_tile.toml --record`` at commit 3936f7f, after the partition's run:

.. code-block:: text

    PASS  clocks       13 of 13 items passed, 480 s
    PASS  drc          3 of 3 items passed, 2378 s
    SIGNOFF PASS dslash_tile: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first top run at commit 5e91790 was stopped after its clocks check: with the clock transition met, the check failed on the two pending rows written for tile-route-19 (``slew/func/TT`` and ``slew/shift/TT``), each with "nothing fails under the pending row: remove the row". Commit 3936f7f removes them and the row for ``make clock-slew``, and the whole run was started again.

Every check passed: lock, placement, size, structure, design, crossings, parasitics, electrical, slack, corners, equiv, bench, constrained, grid, exceptions, gatesim, sdc, coverage, macros, power, rtl, mutants (28 of 30 and 19 of 20; survivors 4, 18 and 107, as in tile-route-19), ir, routing, lvs, levels, goals, clocks and drc.

.. code-block:: text

    setup/func/SS_EOL          0.026342 ns, vec_data[104] to u_vector_distribution/fill_open$_SDFFE_PN0P_/D
    hold/func/FF               0.006995 ns, u_axi_regs/sweep_count[2]$_SDFFE_PN0P_/QN to u_sweep_sequencer/sweeps_left[2]$_SDFFE_PN0P_/D
    hold/shift/FF              0.006995 ns, the same path
    slew/func/TT               44.149 ps (at most 60), u_axi_regs/start_request$_SDFF_PN0_/CLK; 0 of 3430 pins over
    port_skew/func/SS_EOL/core_clk  0.041493 ns (at most 0.04545), u_vector_distribution/fill_addr[2]$_DFFE_PP_/CLK at 0.673, mean 0.6315
    port_skew/func/SS_EOL/ctrl_clk  0.06146 ns (at most 0.0909), u_axi_regs/w_full$_SDFFE_PP0P_/CLK at 0.685, mean 0.6235
    drop/VDD                   1.2654 % (at most 1.4), 7.97 mV at u_rhs1
    drop/VSS                   1.353 % (at most 1.4), 8.52 mV at sram_clock_buffer_3_4
    power total                245.6 mW on the run test=workload, mode func, corner SS_EOL

The hub draws 24.15 mW (245.59 mW less four times the partition's 55.36 mW). ``runs/signoff.csv`` now holds the top's figures of this run: setup 0.026342 ns, hold 0.006995 ns, 2,676.9 um2 of cells, 252,413 um of wire and 245.594 mW.

Project scripts
---------------

.. code-block:: text

    clock slew: PASS dslash_rhs worst clock pin 51.4 ps at sram_clock_buffer_1_3/Y (rise), worst clock net 51.4 ps on sram_clock_net_1_3, 4011 pins and 424 clock nets judged, none over 60 ps
    clock slew: PASS dslash_tile worst clock pin 51.0 ps at u_axi_regs/write_index[3]$_DFFE_PP_/CLK (rise), worst clock net 51.0 ps on u_axi_regs/net12825, 5269 pins and 650 clock nets judged, none over 60 ps
    clock layers: PASS dslash_rhs clock length above the leaf level on M5 and M6: 93.85% of 3774.18 um, at least 90.0%
    clock layers: PASS dslash_tile clock length above the leaf level on M6 and M7: 91.46% of 5232.82 um, at least 90.0%
    vt share: PASS dslash_rhs SLVT share 0.95%, at most 32%
    vt share: PASS dslash_tile SLVT share 3.89%, at most 32%
    flat timing: PASS dslash_tile flat setup at the slow corner, worst slack 24.2 ps
    flat timing: PASS dslash_tile flat hold at the fast corner, worst slack 4.3 ps
    scan-shift: dslash_rhs PASS, all 2 chains
    scan-shift: dslash_tile PASS, all 10 chains
    pin table: PASS 643 ports in 35 rows

``make handoff`` then wrote the views of both levels, read each one back, copied the sign-off reports of both levels and wrote the manifest; ``make test-handoff`` saw each of its five broken views fail. The pin table is unchanged. ``make four-state`` and ``make power-up`` (64 start states) passed at commit a9397c4, and the CI rehearsal, ``make ci`` with an empty HOME on a fresh clone of commit 5e91790, passed 19 of 19.

The top has 7,732 repair buffers (``scripts/report/repair_buffers.tcl``): 5,203 for slew, 1,985 for hold and 544 at ports, against 7,724 in tile-route-19, and places 18,332 cells. Flat setup passes at +24.2 ps, and +26.5 ps through the partition boundary. Flat hold passes at +4.3 ps, from ``u_rhs2/u_renorm/result_data[34]`` into ``u_right_return/result_data_out[138]`` across the partition boundary, under the +5 ps that a release keeps; the control clock's endpoints have +12.6 ps.

.. image:: pictures/tile-route-20.png
   :width: 60%
