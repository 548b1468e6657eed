Top, area recovery, first attempt: hold cells and the port reference
====================================================================

The first of the attempts to bring the top's placed cells down to 15,600 from the 23,739 of release 1.0 (tile-route-8). It ran at commit d834e20 in a clone beside the project, with tile-route-8's partition build (the partition's stages and abstract unchanged), 8 threads, the top from synthesis to its final views with ``make final-dslash_tile``, then ``signoff run signoff/dslash_tile.toml`` (``-j 6``) and the project's scripts on that build.

Changes
-------

- **Hold cells.** The don't-use list bars every ``xp`` cell, and with them the library's hold cells ``HB1xp67`` to ``HB4xp67``, so hold repair built chains of ``BUFx2``. The clock tree's hold repair now frees the RVT and LVT hold cells and lifts the resizer's buffer pruning, which hides them, for that repair alone. The resizer picks ``HB4xp67`` (RVT), about 38 ps at FF where ``BUFx2`` gives 17 ps. Driving one pin its output edge is about 53 ps at ``SS_EOL``, half the 110 ps limit, and the transition limits hold it like any other cell, so nothing in the reliability rules bars it. Tried alone on tile-route-8's placement, the tree's hold repair placed 3,511 hold cells where it had placed 7,336 buffers.
- **Port reference read on the finished tree.** The constraints were read right after the tree was built, before the partitions' pin buffers, the port buffers and the useful-skew step. ``at_mean_arrival`` picked ``u_link_prefetch/stage_data[0][*]``, which those edits left 19 ps after the mean at FF and 38 ps after it at ``SS_EOL``, so the flow timed the stream inputs about 19 ps later than sign-off. This was the difference that the stream inputs' -35 ps flow margin stood for. The constraints are now read once, after the edits.
- **Flow hold margins removed.** The stream inputs' -35 ps and the AXI inputs' -70 ps minimum input delays in the flow mode went, the first because its cause is gone, the second because shift mode was thought to time no hold path from the AXI inputs.

Results
-------

The stages repeated tile-route-8 up to the clock tree. The tree's hold repair then placed 3,132 hold cells, and global routing added 73 hold buffers. Detailed routing took 31 minutes (24.7 GB) with no violation. The ECO:

.. code-block:: text

    eco: before setup -36.8 ps, hold -11.0 ps, slew 5 (5 on data nets) worst 168.1 ps of 110.0 ps, ...
    eco: 35 cells added, 37 cells to legalize
    eco: 150 nets changed
    eco route: 5_4_eco, detailed route took 15 min over 1 attempts, 0 violations, 150 nets routed
    eco at the slow corner: before setup +27.1 ps, 2 data pins over the slew limit
    eco at the slow corner: after setup +27.1 ps, 0 data pins over the slew limit

``signoff run`` failed on hold in shift mode and on the record check, whose figures are tile-route-8's:

.. code-block:: text

    FAIL  slack        35 of 36 items passed, 284 s
    FAIL  record       15 of 17 items passed, 0 s
    figures: ... cell_area_um2=2837.1 wire_length_um=2.5272e+05 power_mw=246.52 period_ns=0.909 setup_slack_ns=0.027129 hold_slack_ns=-0.003297 ...
    SIGNOFF FAIL dslash_tile (not signed off): 27 passed; failed: slack, record; not applicable: lock, frozen, antenna, rebuilt, faults

    hold/func/FF   pass 0.001706 ns, u_right_return/result_data_out[61]$_DFFE_PP_/QN to u_result_collection/g_fifo[2].u_fifo/entry[1][37]$_DFFE_PP_/SI
    hold/shift/FF  fail -0.003297 ns, axi_awaddr[6] to u_axi_regs/write_index[4]$_DFFE_PP_/D; 2 of 7920 endpoints miss

The shift-mode miss shows that the AXI margin's old reason still holds: shift mode times the AXI inputs from ``core_clk``'s mean, and the control registers that take them sit behind the divider. The trial behind release 1.0's record saw no shift-mode hold path there because an OpenSTA session that holds ``scan_en`` at 1 passes no clock through the inferred clock gates, so ``make input-hold`` left those registers untimed. Sign-off times them. The func-mode worst hold is a scan path between two leaves 40 ps apart.

============================================== ================== ==================
Item                                           tile-route-8       tile-route-9
============================================== ================== ==================
placed cells of the top (``placement``)         23,739             19,620
logic cells (``size``)                          9,786              9,786
repair buffers in the final database            13,240             9,121
hold buffers and cells in the final database    7,415              3,229
placed cells after global routing               23,694             19,585
setup at ``SS_EOL``                              +20.8 ps           +27.1 ps
hold at FF, func / shift                        +7.0 / pass        +1.7 / -3.3 ps
flat setup / flat hold                          +8.7 / +5.3 ps     +15.2 / +1.7 ps
worst data slew at ``SS_EOL``                    101.5 ps           95.8 ps
``core_clk`` port registers from their mean      40.8 ps            42.4 ps
clock length on M6 and M7                       90.56%             90.05%
SLVT share                                      3.50%              4.29%
cell area                                       3,059.4 um2        2,837.1 um2
power, workload, ``SS_EOL``                      247.21 mW          246.52 mW
hub (the top less four partitions of 55.62 mW)  24.72 mW           24.04 mW
scan shift on the final netlists                pass               pass
============================================== ================== ==================

The repair buffers of the final database by the class of net they serve (``scripts/report/repair_buffers.tcl``), slew and hold:

============================== =============== ===============
Class                          tile-route-8    tile-route-9
============================== =============== ===============
scan                           585 / 3,198     570 / 2,021
link inputs                    13 / 1,967      13 / 423
vector inputs                  20 / 724        63 / 138
AXI4-Lite                      544 / 336       539 / 78
link buffer's own nets         1,046 / 881     1,041 / 398
other hub units                2,134 / 305     2,148 / 171
fill, broadcast, result        938 / 4         973 / 0
============================== =============== ===============

What follows
------------

The AXI inputs need a flow margin again (-20 ps, from this run's -3.3 ps). The scan chains hold 2,021 of the 3,229 hold cells, because chains stitched by location cross from leaf to leaf. The picture is ``runs/pictures/tile-route-9.png``.
