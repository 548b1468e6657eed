Top, clock trunk jogs on the clock layers
=========================================

A routed trial of the flow of commit 367ae9d, the clock-guide change below, ahead of release 1.1. It ran in a clone beside the project with tile-route-8's partition build and 8 threads. It started from tile-route-12's build of the top, whose stages up to the clock tree have the same inputs at this commit (``make`` found only the global-route stage's inputs changed), and ran ``make final-dslash_tile`` from global routing. ``signoff run signoff/dslash_tile.toml --record`` (``-j 7``) and the project's scripts ran on that build, and the figures that it wrote are the top's rows of ``runs/signoff.csv``.

Change
------

**Jogs at the trunk guides' ends.** After global routing the flow widens each trunk guide on M6 and M7 by a routing cell on each side, and gave the widened guide's end cells on the layer below, for the jog across to a pin's via stack. Below an M6 guide that layer is M5, and the router made its jogs there. In tile-route-12 the trunk had 490 um of its 4,755 um below M6, 239 um of it on M5, and 175 um of that in M5 runs of 0.5 to 4 um (read from the final database's wires, net by net). On ``clknet_0_u_left_return/_220_``, for example, a 1.25 um M5 jog lies in the M5 end cell of an M6 guide. The end cells are now on the other clock layer: M7 for an M6 guide, one cell longer on each side for a free track between the M7 straps, and M6 for an M7 guide as before.

Results
-------

Global routing put the same 206 trunk nets through the guide edit (30 of them had 600 um of guides lifted from below M6). Detailed routing took 25.7 minutes, as in tile-route-12, and ended with no violation. On the routed database the trunk's M5 length fell from 239 to 110 um.

.. code-block:: text

    clock guides: 30 of 206 trunk nets had 114 guide segments below M6 over 600.2 um, lifted to M6 and M7
    clock guides: 982 trunk guide segments on M6 and M7 over 5259.4 um widened by a cell on each side
    eco: before setup +18.1 ps, hold +2.0 ps, slew 45 (45 on data nets) worst 133.1 ps of 110.0 ps, ...
    eco: 241 cells added, 267 cells to legalize
    eco: 459 nets changed
    eco route: u_link_prefetch/stage_data\[0\]\[241\]$_DFFE_PP_/SE has no access point, net u_link_prefetch/net12320 loses its wires
    eco route: 5_4_eco, detailed route took 24 min over 2 attempts, 0 violations, 460 nets routed
    eco: after setup +15.9 ps, hold +5.1 ps, slew 2 (2 on data nets) worst 111.2 ps of 110.0 ps, ...
    eco at the slow corner: before setup +40.2 ps, 2 data pins over the slew limit
    eco at the slow corner: u_link_prefetch/_3652_ from NAND2x1_ASAP7_75t_R to NAND2x2_ASAP7_75t_R for u_link_prefetch/_3653_/B
    eco route: 5_5_eco_slow, detailed route took 14 min over 1 attempts, 0 violations, 3 nets routed
    eco at the slow corner: after setup +40.2 ps, 0 data pins over the slew limit

``signoff run`` passed every check. The record check wrote this run's figures and compared nothing.

.. code-block:: text

    PASS  slack        36 of 36 items passed, 78 s
    PASS  clocks       13 of 13 items passed, 299 s
    PASS  ir           2 of 2 items passed, 593 s
    PASS  drc          3 of 3 items passed, 1992 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=2564.4 wire_length_um=2.5394e+05 power_mw=246.3 period_ns=0.909 setup_slack_ns=0.040205 hold_slack_ns=0.006694 ...
    SIGNOFF PASS dslash_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

    setup/func/SS_EOL  pass 0.040205 ns, res_ready to u_result_collection/sites_done[9]$_SDFFE_PP0P_/D
    hold/func/FF       pass 0.00987 ns, u_link_prefetch/bcast_row[10]$_DFF_P_/QN to u_mid_stage/bcast_out[10]$_DFF_P_/D
    hold/shift/FF      pass 0.006694 ns, axi_awvalid to u_axi_regs/write_index[5]$_DFFE_PP_/D
    port_skew/func/SS_EOL/core_clk  pass 0.041685 ns (at most 0.04545), u_vector_distribution/site[16]$_SDFFE_PP0P_/CLK at 0.6131, mean 0.5714

The project's scripts on this build: ``make clock-layers`` passes at 92.81% of 3,443 um in the partition (its build is tile-route-8's) and 91.99% of 4,760 um at the top, ``make vt-share`` at 0.46% and 2.72%, and ``make flat-timing`` with +21.9 ps of setup at the slow corner (+86.0 ps through the partition boundary) and +5.3 ps of hold at the fast one (+6.1 ps through the boundary).

============================================== ================== ================== ==================
Item                                           tile-route-8       tile-route-12      tile-route-13
============================================== ================== ================== ==================
placed cells of the top (``placement``)         23,739             17,032             17,024
logic cells (``size``)                          9,786              9,786              9,786
repair buffers, slew / hold / port              5,280 / 7,415 /    4,451 / 1,568 /    4,446 / 1,565 /
                                                545                548                548
setup at ``SS_EOL``                              +20.8 ps           +40.0 ps           +40.2 ps
hold at FF, worst of func and shift             +7.0 ps            +5.6 ps            +6.7 ps
flat setup / flat hold                          +8.7 / +5.3 ps     +21.9 / +5.3 ps    +21.9 / +5.3 ps
worst data slew at ``SS_EOL``                    101.5 ps           104.0 ps           101.0 ps
clock slew at TT                                34.5 ps            37.7 ps            38.3 ps
``core_clk`` port registers from their mean      40.8 ps            41.7 ps            41.7 ps
IR drop, VDD and VSS                            1.27%, 1.36%       1.27%, 1.36%       1.27%, 1.36%
clock length on M6 and M7                       90.56%             89.69%             91.99%
SLVT share                                      3.50%              2.72%              2.72%
cell area                                       3,059.4 um2        2,565.7 um2        2,564.4 um2
power, workload, ``SS_EOL``                      247.21 mW          246.30 mW          246.30 mW
hub (the top less four partitions of 55.62 mW)  24.72 mW           23.82 mW           23.82 mW
============================================== ================== ================== ==================

The repair buffers of the final database by the class of net they serve, slew and hold (``scripts/report/repair_buffers.tcl``):

============================== =============== =============== ===============
Class                          tile-route-8    tile-route-12   tile-route-13
============================== =============== =============== ===============
scan                           585 / 3,198     441 / 189       440 / 189
link inputs                    13 / 1,967      29 / 336        29 / 336
vector inputs                  20 / 724        53 / 104        51 / 104
AXI4-Lite                      544 / 336       517 / 95        517 / 95
link buffer's own nets         1,046 / 881     874 / 548       874 / 546
other hub units                2,134 / 305     1,705 / 296     1,703 / 295
fill, broadcast, result        938 / 4         832 / 0         832 / 0
============================== =============== =============== ===============

What is still open
------------------

- 17,024 placed cells against 15,600; the cause is unchanged from tile-route-12 and stands in ``signoff/pending``.
- This trial reused tile-route-12's stages up to the clock tree and tile-route-8's partition. Release 1.1 comes from one ``make signoff`` on a fresh clone, which must repeat these figures for the record check to pass.
- The scan-shift and four-state runs were not run on this build.

The picture is ``runs/pictures/tile-route-13.png``.
