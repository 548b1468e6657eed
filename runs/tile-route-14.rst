Release 1.1: one make signoff from a fresh clone
================================================

The closing run of release 1.1. ``make signoff`` ran in a fresh clone of commit 367ae9d, the release commit and the last commit that changes an input of a stage, with an empty build folder and 8 threads. While the top's detailed routing ran, the clone was brought forward to commit b66e919, which adds tile-route-13's record and its figures in ``runs/signoff.csv`` and changes no input of a stage, so that the record check of this run compares with them. Both levels were built from synthesis. Afterwards ``signoff run --release`` and then ``signoff run --record`` ran at each level, each with its own ``--out``, and ``make pictures`` wrote the layout pictures. The record runs gave SIGNOFF PASS at both levels and wrote a ``runs/signoff.csv`` equal, line for line, to the one that the run had compared with.

Results
-------

The partition's final netlist is byte for byte that of tile-route-8 (and so of rhs-route-6), and the top's that of tile-route-13. The top's global routing lifted the same guides:

.. code-block:: text

    clock guides: 30 of 206 trunk nets had 114 guide segments below M6 over 600.2 um, lifted to M6 and M7
    clock guides: 982 trunk guide segments on M6 and M7 over 5259.4 um widened by a cell on each side
    data guides: u_axi_regs/net15198 from M2 over 171.6 um

The ECO printed the same lines as in tile-route-13:

.. code-block:: text

    eco: before setup +18.1 ps, hold +2.0 ps, slew 45 (45 on data nets) worst 133.1 ps of 110.0 ps, ...
    eco: 241 cells added, 267 cells to legalize
    eco: 459 nets changed
    eco: after setup +15.9 ps, hold +5.1 ps, slew 2 (2 on data nets) worst 111.2 ps of 110.0 ps, ...
    eco at the slow corner: before setup +40.2 ps, 2 data pins over the slew limit
    eco at the slow corner: u_link_prefetch/_3652_ from NAND2x1_ASAP7_75t_R to NAND2x2_ASAP7_75t_R for u_link_prefetch/_3653_/B
    eco at the slow corner: after setup +40.2 ps, 0 data pins over the slew limit

Sign-off
--------

``make signoff`` ended with ``signoff: every step passed``. Its ``signoff run`` at each level:

.. code-block:: text

    PASS  record       15 of 15 items passed, 0 s
    figures: ... cell_area_um2=4437.1 wire_length_um=2.6022e+05 power_mw=55.621 period_ns=0.909 setup_slack_ns=0.018632 hold_slack_ns=0.005305 ...
    SIGNOFF PASS dslash_rhs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    PASS  slack        36 of 36 items passed, 41 s
    PASS  clocks       13 of 13 items passed, 149 s
    PASS  ir           2 of 2 items passed, 526 s
    PASS  drc          3 of 3 items passed, 1117 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=2564.4 wire_length_um=2.5394e+05 power_mw=246.3 period_ns=0.909 setup_slack_ns=0.040205 hold_slack_ns=0.006694 ...
    SIGNOFF PASS dslash_tile: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

With the release bars (``signoff run --release``, ``--out build/signoff/release_rhs`` and ``build/signoff/release_tile``):

.. code-block:: text

    SIGNOFF PASS dslash_rhs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dslash_tile: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in a clone beside the project, as in release 1.0's run; ``signoff lock`` in the project compares the locked files.

Worst paths at the top:

.. code-block:: text

    setup/func/SS_EOL  pass 0.040205 ns, res_ready to u_result_collection/sites_done[9]$_SDFFE_PP0P_/D
    hold/func/FF       pass 0.00987 ns, u_link_prefetch/bcast_row[10]$_DFF_P_/QN to u_mid_stage/bcast_out[10]$_DFF_P_/D
    hold/shift/FF      pass 0.006694 ns, axi_awvalid to u_axi_regs/write_index[5]$_DFFE_PP_/D
    port_skew/func/SS_EOL/core_clk  pass 0.041685 ns (at most 0.04545), u_vector_distribution/site[16]$_SDFFE_PP0P_/CLK at 0.6131, mean 0.5714

The project's scripts in ``make signoff``: the hand-off wrote and read back the views of both levels, and ``make test-handoff`` saw each of its five broken views fail; ``make four-state`` passed; ``make scan-shift-final`` returned its pattern through both chains of the partition and all ten of the top; ``make clock-layers`` gave 92.81% of 3,443 um in the partition and 91.99% of 4,760 um at the top; ``make vt-share`` 0.46% and 2.72%; ``make flat-timing`` +21.9 ps of setup at the slow corner (+86.0 ps through the partition boundary) and +5.3 ps of hold at the fast one (+6.1 ps through the boundary). The top's Liberty views give a rising ``min_clock_tree_path`` and ``max_clock_tree_path`` of 513.7 and 645.9 ps at ``SS_EOL``, 361.6 and 456.8 ps at TT and 294.2 and 372.5 ps at FF.

============================================== ================== ==================
Item                                           tile-route-8 (1.0) tile-route-14 (1.1)
============================================== ================== ==================
placed cells of the top (``placement``)         23,739             17,024
logic cells (``size``)                          9,786              9,786
repair buffers, slew / hold / port              5,280 / 7,415 /    4,446 / 1,565 /
                                                545                548
setup at ``SS_EOL``                              +20.8 ps           +40.2 ps
hold at FF, worst of func and shift             +7.0 ps            +6.7 ps
flat setup / flat hold                          +8.7 / +5.3 ps     +21.9 / +5.3 ps
worst data slew at ``SS_EOL``                    101.5 ps           101.0 ps
clock slew at TT                                34.5 ps            38.3 ps
``core_clk`` port registers from their mean      40.8 ps            41.7 ps
IR drop, VDD and VSS                            1.27%, 1.36%       1.27%, 1.36%
clock length on M6 and M7                       90.56%             91.99%
SLVT share                                      3.50%              2.72%
cell area                                       3,059.4 um2        2,564.4 um2
power, workload, ``SS_EOL``                      247.21 mW          246.30 mW
hub (the top less four partitions of 55.62 mW)  24.72 mW           23.82 mW
============================================== ================== ==================

The repair buffers of the final database by the class of net they serve, slew and hold (``scripts/report/repair_buffers.tcl``):

============================== =============== ===============
Class                          tile-route-8    tile-route-14
============================== =============== ===============
scan                           585 / 3,198     440 / 189
link inputs                    13 / 1,967      29 / 336
vector inputs                  20 / 724        51 / 104
AXI4-Lite                      544 / 336       517 / 95
link buffer's own nets         1,046 / 881     874 / 546
other hub units                2,134 / 305     1,703 / 295
fill, broadcast, result        938 / 4         832 / 0
============================== =============== ===============

What is still open
------------------

- 17,024 placed cells at the top against the 15,600 that release 1.1 aimed at; ``signoff/pending`` gives the cause.
- The margins stay thin: hold at FF +5.3 ps in the partition and +6.7 ps at the top, flat hold +5.3 ps, and 41.7 ps of the 45.45 ps port-register spread.

The picture is ``runs/pictures/tile-route-14.png``.
