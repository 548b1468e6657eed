Top, area recovery, third attempt: hold margins by path kind, fanout, global-route slew repair
==============================================================================================

The third attempt at the top's placed cells, at commit 3cc3552: tile-route-10's flow with three more changes, each first weighed on saved stages. It ran in a clone beside the project with tile-route-8's partition build and 8 threads, from synthesis to the final views, then ``signoff run signoff/dslash_tile.toml`` (``-j 5``) and the project's scripts on that build.

Changes
-------

- **Hold margins by path kind.** tile-route-8's hold at FF on the clock-tree database, with the flow's constraints, was compared endpoint by endpoint with sign-off's on the routed database. Scan inputs moved by -2.9 ps at the 5th percentile and -0.1 ps at the median (worst -17.6 ps), and after tile-route-10's stitching 659 of the scan inputs below 15 ps were fed from their own leaf with 10 to 15 ps before any repair, clock to output less hold time and uncertainty. The clock-tree stage now repairs such scan inputs to 5 ps, the floor that sign-off must keep, and every other path to 15 ps. Global routing and the ECO repair hold to 5 ps on every path (``HOLD_SLACK_MARGIN``, ``ECO_HOLD_MARGIN``); the ECO used to repair hold to 0 and only when it was below 0. On tile-route-8's placement the scan hold cells at the clock tree fell from 975 to 170. Giving the link inputs the same 5 ps (routing added at least 14 ps to each of them in tile-route-8) saved 150 more there but put 233 more on the link buffer's own nets, so it was left out.
- **Fanout limit 40.** In the flow mode, repair splits nets above 40 loads instead of 20; at the resize stage of a trial on tile-route-8's floorplan this left 379 fewer instances (runs/tile-place-2.rst).
- **Global-route slew repair at the stock margin.** The top repaired slews on the global routes in two more rounds with the partition's 25% margin. The first global route of this attempt shows what it cost:

  .. code-block:: text

      grt after: round 1, 1 slew violations on the global routes
      [INFO RSZ-0038] Inserted 657 buffers in 356 nets.
      grt after: round 2, 1 slew violations on the global routes

  The stage was run again with one more repair at the stock 10% margin, leaving the rest to the ECO, which repairs slews on its extraction: 16,777 placed cells after global routing instead of 17,433.

Results
-------

Detailed routing took 27 minutes with no violation. The ECO:

.. code-block:: text

    eco: before setup +24.1 ps, hold -0.3 ps, slew 47 (47 on data nets) worst 122.2 ps of 110.0 ps, ...
    eco: 244 cells added, 268 cells to legalize
    eco: 462 nets changed
    eco route: 5_4_eco, detailed route took 16 min over 1 attempts, 0 violations, 462 nets routed
    eco: after setup +25.2 ps, hold +5.6 ps, slew 3 (3 on data nets) worst 116.4 ps of 110.0 ps, ...
    eco at the slow corner: before setup +33.8 ps, 3 data pins over the slew limit
    eco at the slow corner: 0 nets changed

The routes of the ECO's 462 nets left three pins up to 6.4 ps over the slew limit (``u_mid_stage/_202_/A``, ``u_link_prefetch/_3653_/B`` and ``_3652_/Y``), none on a long run, which the slow-corner pass handled only for long nets. It now repairs every remaining slew (commit 9b3ef95).

``signoff run`` failed on the three slews, on hold in shift mode and on the record check, whose figures are tile-route-8's:

.. code-block:: text

    FAIL  electrical   11 of 13 items passed, 235 s
    FAIL  slack        35 of 36 items passed, 237 s
    FAIL  record       15 of 17 items passed, 0 s
    figures: ... cell_area_um2=2563.3 wire_length_um=2.537e+05 power_mw=246.3 period_ns=0.909 setup_slack_ns=0.03383 hold_slack_ns=-0.007692 ...
    SIGNOFF FAIL dslash_tile (not signed off): 26 passed; failed: slack, electrical, record; not applicable: lock, frozen, antenna, rebuilt, faults

    setup/func/SS_EOL  pass 0.03383 ns, vec_valid to u_vector_distribution/_1052_/ENA
    hold/func/FF       pass 0.008251 ns, u_link_prefetch/bcast_row[10]$_DFF_P_/QN to u_mid_stage/bcast_out[10]$_DFF_P_/D
    hold/shift/FF      fail -0.007692 ns, axi_bready to u_axi_regs/bvalid$_SDFFE_PN0P_/D; 2 of 7920 endpoints miss

The shift-mode miss is tile-route-9's, on the AXI inputs without a flow margin (commit 0f8bd2f gives them -20 ps again). Func-mode hold at FF rose from +1.7 ps to +8.3 ps, since the ECO now repairs hold to 5 ps.

============================================== ================== ================== ==================
Item                                           tile-route-8       tile-route-9       tile-route-11
============================================== ================== ================== ==================
placed cells of the top (``placement``)         23,739             19,620             17,021
logic cells (``size``)                          9,786              9,786              9,786
repair buffers, slew / hold / port              5,280 / 7,415 /    5,347 / 3,229 /    4,442 / 1,567 /
                                                545                545                548
setup at ``SS_EOL``                              +20.8 ps           +27.1 ps           +33.8 ps
hold at FF, func / shift                        +7.0 / pass        +1.7 / -3.3 ps     +8.3 / -7.7 ps
flat setup / flat hold                          +8.7 / +5.3 ps     +15.2 / +1.7 ps    +15.8 / +5.3 ps
clock length on M6 and M7                       90.56%             90.05%             89.44%
SLVT share                                      3.50%              4.29%              2.94%
power, workload, ``SS_EOL``                      247.21 mW          246.52 mW          246.30 mW
hub (the top less four partitions of 55.62 mW)  24.72 mW           24.04 mW           23.82 mW
scan shift on the final netlists                pass               pass               pass
============================================== ================== ================== ==================

The repair buffers of the final database by the class of net they serve, slew and hold:

============================== =============== =============== ===============
Class                          tile-route-8    tile-route-9    tile-route-11
============================== =============== =============== ===============
scan                           585 / 3,198     570 / 2,021     442 / 189
link inputs                    13 / 1,967      13 / 423        29 / 336
vector inputs                  20 / 724        63 / 138        51 / 104
AXI4-Lite                      544 / 336       539 / 78        516 / 90
link buffer's own nets         1,046 / 881     1,041 / 398     873 / 548
other hub units                2,134 / 305     2,148 / 171     1,710 / 300
fill, broadcast, result        938 / 4         973 / 0         821 / 0
============================== =============== =============== ===============

The clock length above the leaf level fell below 90% on M6 and M7: 4,245 of 4,746 um, with the most off those layers on the clock gates' root nets (``clknet_0_u_right_stage/_192_`` 18.8 um). The placement that the fanout limit changed gave a shorter trunk (4,746 um against 5,099 um), and its short segments near the pins stayed on M2 to M5 as before. The picture is ``runs/pictures/tile-route-11.png``.
