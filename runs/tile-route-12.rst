Top, area recovery, fourth attempt: the AXI margin again and the ECO's last slews
=================================================================================

The fourth run of the area work, at the flow of commit afb37aa: tile-route-11's flow with the two fixes that its sign-off asked for. It ran in a clone beside the project with tile-route-8's partition build and 8 threads. It started at commit 0f8bd2f, from synthesis to the ECO. The ECO's slow-corner pass of that commit stopped, and after the fix in commit afb37aa that pass ran again by itself on the two-corner pass's database of the same stage, which the fix does not change; the stage's record was then written as ``make`` writes it, and ``make final-dslash_tile`` built the final views. ``signoff run signoff/dslash_tile.toml`` (``-j 6``) and the project's scripts ran on that build.

Changes
-------

- **AXI inputs' flow margin.** Sign-off's shift mode times the AXI inputs from ``core_clk``'s mean arrival, while the flow times them against the control clock, whose registers stand behind the divider. tile-route-9 and tile-route-11 missed hold there at FF by 3.3 and 7.7 ps without a margin. The flow mode gives them a minimum input delay of -20 ps again, a quarter of release 1.0's -70 ps.
- **The ECO's last slews.** The routes of the two-corner ECO's changes left a few pins just over the slew limit, none on a long run, and the slow-corner pass repaired only long nets. Run here first with ``repair_design``, it stopped:

  .. code-block:: text

      [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_link_prefetch/bcast_row\[251\]$_SDFF_PN0_/QN' and net 'u_link_prefetch/_0092_' at grid (328035, 340575): found route to 1 pins, expe
      Error: eco_after.tcl, 152 RSZ-0074

  The pass now gives the driver of each such net the next larger drive of its cell and routes the changed nets.

Results
-------

The stages up to the clock tree repeated tile-route-11, whose placement the AXI margin does not touch. Detailed routing took 28 minutes with no violation. The ECO:

.. code-block:: text

    eco: before setup +17.7 ps, hold +0.2 ps, slew 59 (59 on data nets) worst 132.9 ps of 110.0 ps, ...
    eco: 249 cells added, 273 cells to legalize
    eco: 467 nets changed
    eco route: u_link_prefetch/stage_data\[0\]\[241\]$_DFFE_PP_/SE has no access point, net u_link_prefetch/net12320 loses its wires
    eco route: 5_4_eco, detailed route took 23 min over 2 attempts, 0 violations, 468 nets routed
    eco: after setup +14.3 ps, hold +5.4 ps, slew 2 (2 on data nets) worst 111.2 ps of 110.0 ps, ...
    eco at the slow corner: before setup +40.0 ps, 2 data pins over the slew limit
    eco at the slow corner: u_link_prefetch/_3652_ from NAND2x1_ASAP7_75t_R to NAND2x2_ASAP7_75t_R for u_link_prefetch/_3653_/B
    eco at the slow corner: 3 nets changed
    eco at the slow corner: after setup +40.0 ps, 0 data pins over the slew limit

``signoff run`` passed every check but the record check, whose figures are still release 1.0's (tile-route-8's): cell area, setup and wire length moved by more than 2%, which is what this work was for.

.. code-block:: text

    PASS  electrical   13 of 13 items passed, 49 s
    PASS  slack        36 of 36 items passed, 50 s
    PASS  drc          3 of 3 items passed, 1775 s
    FAIL  record       14 of 17 items passed, 0 s
    figures: ... cell_area_um2=2565.7 wire_length_um=2.5392e+05 power_mw=246.3 period_ns=0.909 setup_slack_ns=0.039952 hold_slack_ns=0.005599 ...
    SIGNOFF FAIL dslash_tile (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

    setup/func/SS_EOL  pass 0.039952 ns, vec_data[104] to u_vector_distribution/site[14]$_SDFFE_PP0P_/D
    hold/func/FF       pass 0.008482 ns, u_link_prefetch/bcast_row[10]$_DFF_P_/QN to u_mid_stage/bcast_out[10]$_DFF_P_/D
    hold/shift/FF      pass 0.005599 ns, axi_awvalid to u_axi_regs/write_index[5]$_DFFE_PP_/D
    record cell_area_um2   fail 2565.7, recorded as 3059.4 (within 61.2)
    record setup_slack_ns  fail 0.039952, recorded as 0.020803 (within 0.0182)
    record wire_length_um  fail 2.5392e+05, recorded as 2.6105e+05 (within 5.22e+03)

The project's scripts on this build: ``make clock-layers-dslash_tile`` fails at 89.69% of 4,755 um, ``make vt-share-dslash_tile`` passes at 2.72%, ``make flat-timing`` passes with +21.9 ps of setup at the slow corner and +5.3 ps of hold at the fast one, and ``make scan-shift-final`` returns its pattern through all ten chains. The four-state run was not repeated, since the RTL is unchanged; CI runs it.

============================================== ================== ==================
Item                                           tile-route-8       tile-route-12
============================================== ================== ==================
placed cells of the top (``placement``)         23,739             17,032
logic cells (``size``)                          9,786              9,786
repair buffers, slew / hold / port              5,280 / 7,415 /    4,451 / 1,568 /
                                                545                548
setup at ``SS_EOL``                              +20.8 ps           +40.0 ps
hold at FF, worst of func and shift             +7.0 ps            +5.6 ps
flat setup / flat hold                          +8.7 / +5.3 ps     +21.9 / +5.3 ps
worst data slew at ``SS_EOL``                    101.5 ps           104.0 ps
clock slew at TT                                34.5 ps            37.7 ps
``core_clk`` port registers from their mean      40.8 ps            41.7 ps
IR drop, VDD and VSS                            1.27%, 1.36%       1.27%, 1.36%
clock length on M6 and M7                       90.56%             89.69%
SLVT share                                      3.50%              2.72%
cell area                                       3,059.4 um2        2,565.7 um2
power, workload, ``SS_EOL``                      247.21 mW          246.30 mW
hub (the top less four partitions of 55.62 mW)  24.72 mW           23.82 mW
scan shift on the final netlists                pass               pass
============================================== ================== ==================

The repair buffers of the final database by the class of net they serve, slew and hold:

============================== =============== ===============
Class                          tile-route-8    tile-route-12
============================== =============== ===============
scan                           585 / 3,198     441 / 189
link inputs                    13 / 1,967      29 / 336
vector inputs                  20 / 724        53 / 104
AXI4-Lite                      544 / 336       517 / 95
link buffer's own nets         1,046 / 881     874 / 548
other hub units                2,134 / 305     1,705 / 296
fill, broadcast, result        938 / 4         832 / 0
============================== =============== ===============

What is still open
------------------

- 17,032 placed cells against 15,600. Four runs have worked at the causes that were found; the best is tile-route-11's 17,021. The slew buffers on the hub's long nets, 4,451, are the largest part, and the placement trials of tile-place-2 did not reduce them.
- The clock-layer share at the top, 89.69% against 90%, since the fanout limit moved the placement.
- ``runs/signoff.csv`` holds release 1.0's figures, so the record check fails on this flow until ``signoff run --record`` on the run that a release comes from.

The picture is ``runs/pictures/tile-route-12.png``.
