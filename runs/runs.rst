Runs
====

One row for each run that decided something. Times are ideal-clock figures at ``SS_EOL`` with 30 ps setup uncertainty and 5% derates unless the row says otherwise. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - lanes-trial
     - dslash_rhs
     - synthesis (yosys, rough)
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 1,480 / 2,500 / 2,800 at LANES 1 / 2 / 3
     - :doc:`lanes-trial`
   * - rhs-place-1
     - dslash_rhs
     - global placement
     - +34.3
     - 0
     - -2.0
     - 0 (global route estimate)
     - ``-``
     - 15,161 with SRAMs, 54% at the floorplan
     - :doc:`rhs-place-1`
   * - rhs-resize-1
     - dslash_rhs
     - slew repair and detailed placement
     - +34.4
     - 0
     - -2.0
     - 0 (global route estimate)
     - ``-``
     - 15,377 with SRAMs, 55%
     - :doc:`rhs-resize-1`
   * - rhs-scan-1
     - dslash_rhs
     - scan, slew repair and detailed placement
     - +13.7
     - 0
     - -1.5
     - 0 (global route estimate)
     - ``-``
     - 15,591 with SRAMs, 56%
     - :doc:`rhs-scan-1`
   * - tile-place-1
     - dslash_tile
     - global placement
     - -1,912.5
     - -945,567
     - -1,835
     - 2,021 (global route estimate)
     - ``-``
     - 123,080 with partitions, 65%
     - :doc:`tile-place-1`
   * - rhs-route-1
     - dslash_rhs
     - GDS and full ``signoff run`` (propagated clocks, extracted parasitics)
     - +22.1 (func, SS_EOL)
     - 0
     - +9.3 (func, FF)
     - 0
     - 0
     - 4,348 cells and 11,236 SRAM, 57%
     - :doc:`rhs-route-1`
   * - rhs-route-2
     - dslash_rhs
     - GDS and full ``signoff run`` (not handed off)
     - pass (every corner)
     - 0
     - pass (every corner)
     - 0
     - 0
     - 54% at the floorplan
     - :doc:`rhs-route-2`
   * - tile-route-1
     - dslash_tile
     - GDS and full ``signoff run``
     - +8.3 (flat, SS_EOL)
     - 0
     - -0.1 (flat, FF)
     - 0
     - 0 (router)
     - 22,889 cells of the top
     - :doc:`tile-route-1`
   * - tile-ir-grid
     - dslash_tile
     - static IR drop of six grids on tile-route-1's placement: 1.28% VDD and 1.35% VSS with the grid taken, 6.26% and 6.17% before
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - :doc:`tile-ir-grid`
   * - rhs-route-3
     - dslash_rhs
     - GDS, abstract and full ``signoff run`` (handed off to tile-route-2)
     - +14.5 (func, SS_EOL)
     - 0
     - +5.8 (func, FF)
     - 0
     - 0
     - 4,405 cells and 11,236 SRAM, 57%
     - :doc:`rhs-route-3`
   * - rhs-route-4
     - dslash_rhs
     - GDS, abstract and full ``signoff run`` (not yet under a top)
     - +13.0 (func, SS_EOL)
     - 0
     - +14.7 (func, FF)
     - 0
     - 0
     - 4,459 cells and 11,236 SRAM, 57%
     - :doc:`rhs-route-4`
   * - tile-route-2
     - dslash_tile
     - GDS; ``signoff run`` started, checks to ``constrained`` judged
     - +14.0 (flat, SS_EOL)
     - 0
     - -15.2 (flat, FF); -44.5 (shift, FF)
     - 0
     - 0 (router)
     - 23,153 cells of the top after global route
     - :doc:`tile-route-2`
   * - tile-route-3
     - dslash_tile
     - GDS and full ``signoff run`` (electrical and levels open)
     - +30.1 (SS_EOL); +3.9 flat
     - 0
     - +3.9 (FF); +3.9 flat
     - 0
     - 0 (router and deck)
     - 3,041 of the top's 23,690 cells
     - :doc:`tile-route-3`
   * - rhs-route-5
     - dslash_rhs
     - GDS, abstract and full ``signoff run``, in a fresh clone
     - +18.7 (func, SS_EOL)
     - 0
     - +5.5 (func, FF)
     - 0
     - 0
     - 4,437 cells and 11,236 SRAM, 54% at the floorplan
     - :doc:`rhs-route-5`
   * - tile-route-4
     - dslash_tile
     - GDS and ``make signoff`` from a fresh clone (slack and flat setup fail, electrical open)
     - -9.2 (SS_EOL); -35.9 flat
     - -89.6
     - +8.6 (FF); +5.4 flat
     - 0
     - 0 (router and deck)
     - 3,022 of the top's 23,530 cells
     - :doc:`tile-route-4`
   * - tile-eco-1
     - dslash_tile
     - incremental ECO and final views on a copy of tile-route-4, partial ``signoff run``
     - -9.2 (SS_EOL)
     - ``-``
     - +8.4 (FF)
     - 0
     - 0 (router)
     - ``-``
     - :doc:`tile-eco-1`
   * - rhs-route-6
     - dslash_rhs
     - GDS with the ECO stage, abstract with register means, full ``signoff run`` (SIGNOFF PASS), in a fresh clone
     - +18.6 (func, SS_EOL)
     - 0
     - +5.3 (func, FF)
     - 0
     - 0
     - 4,437 cells and 11,236 SRAM, 54% at the floorplan
     - :doc:`rhs-route-6`
   * - tile-route-5
     - dslash_tile
     - GDS with the ECO stage and ``make signoff`` from a fresh clone (clocks fail; slack, electrical open)
     - -26.0 (SS_EOL); -51.7 flat
     - -422.3
     - -8.8 (FF); -8.8 flat
     - 0
     - 0 (router and deck)
     - 3,057 of the top's 23,757 cells
     - :doc:`tile-route-5`
   * - tile-route-6
     - dslash_tile
     - GDS with the ECO stage and ``make signoff``, resumed from placement (clocks fail on a stale pending row; slack, electrical open)
     - -3.7 (SS_EOL); -19.8 flat
     - -3.7
     - +3.3 (FF); +3.3 flat
     - 0
     - 0 (router and deck)
     - 3,069 of the top's 23,834 cells
     - :doc:`tile-route-6`
   * - tile-eco-2
     - dslash_tile
     - slow-corner ECO on tile-route-6, final views, ``make signoff`` resumed, then ``signoff run --record`` (SIGNOFF PASS)
     - +10.1 (SS_EOL); -6.0 flat
     - 0
     - +3.3 (FF); +3.3 flat
     - 0
     - 0 (router and deck)
     - 3,069 of the top's 23,834 cells
     - :doc:`tile-eco-2`
   * - tile-route-7
     - both
     - ``make signoff`` from a fresh clone; partition to GDS and ``signoff run --release`` (SIGNOFF PASS), top routed, stopped in its ECO on 28 shorts
     - partition +18.6; top -6.2 at global route (flow's estimate, two corners)
     - ``-``
     - partition +5.3 (FF); top ``-``
     - 0
     - partition 0; top 0 after detailed route, 28 shorts after the ECO's route
     - partition 4,437.1 um2; top ``-``
     - :doc:`tile-route-7`
   * - tile-route-8
     - both
     - ``make signoff`` from a fresh clone at 1ad7ae8 (release 1.0): both levels to GDS with the ECO stage, SIGNOFF PASS at both levels with and without ``--release``, every project script passes
     - partition +18.6; top +20.8; flat +8.7
     - 0
     - partition +5.3 (FF); top +7.0 (FF); flat +5.3
     - 0
     - 0 (router and deck) at both levels
     - partition 4,437.1 um2; top 3,059.4 um2 of its 23,739 cells
     - :doc:`tile-route-8`
   * - tile-place-2
     - dslash_tile
     - placement and its slew repair, trials on tile-route-8's floorplan
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 21,775 to 22,739 instances after the resize stage, against 22,154
     - :doc:`tile-place-2`
   * - tile-route-9
     - dslash_tile
     - final views and ``signoff run`` (FAIL: shift-mode hold on the AXI inputs, record), first area attempt: hold cells, port reference on the finished tree
     - +27.1 (SS_EOL); +15.2 flat
     - 0
     - +1.7 (FF, func); -3.3 (FF, shift); +1.7 flat
     - 0
     - 0 (router and deck)
     - 2,837.1 um2 of the top's 19,620 cells
     - :doc:`tile-route-9`
   * - tile-route-10
     - dslash_tile
     - global routing, second area attempt: scan chains by leaf clock net
     - -10.2 (flow's estimate, two corners)
     - ``-``
     - ``-``
     - 0
     - ``-``
     - 18,768 cells after global routing
     - :doc:`tile-route-10`
   * - tile-route-11
     - dslash_tile
     - final views and ``signoff run`` (FAIL: three slews, shift-mode hold on the AXI inputs, record), third area attempt: hold margins by path kind, fanout 40, stock slew margin at global routing
     - +33.8 (SS_EOL); +15.8 flat
     - 0
     - +8.3 (FF, func); -7.7 (FF, shift); +5.3 flat
     - 0
     - 0 (router and deck)
     - 2,563.3 um2 of the top's 17,021 cells
     - :doc:`tile-route-11`
   * - tile-route-12
     - dslash_tile
     - final views and ``signoff run`` (FAIL on the record check alone), fourth area attempt: AXI flow margin, the slow-corner ECO's last slews
     - +40.0 (SS_EOL); +21.9 flat
     - 0
     - +5.6 (FF, shift); +5.3 flat
     - 0
     - 0 (router and deck)
     - 2,565.7 um2 of the top's 17,032 cells
     - :doc:`tile-route-12`
   * - tile-route-13
     - dslash_tile
     - final views and ``signoff run --record`` (PASS), the trunk guides' end cells on the other clock layer
     - +40.2 (SS_EOL); +21.9 flat
     - 0
     - +6.7 (FF, shift); +5.3 flat
     - 0
     - 0 (router and deck)
     - 2,564.4 um2 of the top's 17,024 cells
     - :doc:`tile-route-13`
   * - tile-route-14
     - dslash_tile and dslash_rhs
     - release 1.1: one ``make signoff`` on a fresh clone of 367ae9d, both levels from synthesis; SIGNOFF PASS at both levels with and without ``--release``, every project script passing
     - +40.2 (SS_EOL, top); +18.6 (partition); +21.9 flat
     - 0
     - +6.7 (FF, shift, top); +5.3 (partition); +5.3 flat
     - 0
     - 0 (router and deck)
     - 2,564.4 um2 of the top's 17,024 cells; 4,437.1 um2 in the partition
     - :doc:`tile-route-14`
   * - rhs-route-7
     - dslash_rhs
     - release 1.1's partition rebuilt to its final views at f7168c2; sign-off's timing, power, placement and size; repair buffers by class, power by group, hold moved by routing
     - +18.6 (func, SS_EOL)
     - 0
     - +5.3 (func, FF)
     - ``-``
     - ``-``
     - 4,437 cells, 34,555 placed (8,960 repair buffers)
     - :doc:`rhs-route-7`
   * - rhs-route-8
     - dslash_rhs
     - final views; hold cells and scan order by leaf at the clock tree, hold margins of 15 and 5 ps, fanout 40; sign-off's timing, power, placement and size
     - +8.3 (func, SS_EOL), below the +10 kept
     - 0
     - +5.1 (func, FF)
     - ``-``
     - 0 (router)
     - 4,204 cells, 30,980 placed (5,412 repair buffers)
     - :doc:`rhs-route-8`
   * - rhs-place-2
     - dslash_rhs
     - placement, its slew repair and global routing, trials on rhs-route-8's flow
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - ``-``
     - 4,768 to 5,408 repair buffers after global routing, against 5,408
     - :doc:`rhs-place-2`
   * - rhs-route-9
     - dslash_rhs
     - final views in ``make signoff`` on a fresh clone of 48ee60d, stopped after the partition; placer's buffers dropped, slew margins on the routes, hold margins by kind, setup margins 20 and 15 ps; sign-off's timing, power, placement and size
     - +7.8 (func, SS_EOL), below the +10 kept
     - 0
     - +5.7 (func, FF)
     - ``-``
     - 0 (router)
     - 4,213 cells, 30,341 placed (4,755 repair buffers)
     - :doc:`rhs-route-9`
   * - rhs-route-10
     - dslash_rhs
     - final views in ``make signoff`` on a fresh clone of 0bbb215 (brought to 73e83e9 during routing), the partition of tile-route-15; the write bus repaired on its global routes; sign-off's timing, power, placement and size
     - +17.6 (func, SS_EOL)
     - 0
     - +6.1 (func, FF)
     - ``-``
     - 0 (router)
     - 4,225 cells, 29,921 placed (4,325 repair buffers)
     - :doc:`rhs-route-10`
   * - rhs-route-11
     - dslash_rhs
     - final views in a clone of 73e83e9 with setup repaired to 10 ps in the flow; sign-off's timing, power, placement and size
     - +19.3 (func, SS_EOL)
     - 0
     - +6.0 (func, FF)
     - ``-``
     - 0 (router)
     - 4,213 cells, 29,846 placed (4,255 repair buffers)
     - :doc:`rhs-route-10`
   * - rhs-route-12
     - dslash_rhs
     - final views in a clone with the placer's buffers kept and the write bus held to global routing, setup margin 10 ps; sign-off's timing, power, placement and size
     - +9.5 (func, SS_EOL), below the +10 kept; +10.9 with the ECO of 946b918
     - 0
     - +6.4 (func, FF)
     - ``-``
     - 0 (router)
     - 4,051 cells, 29,436 placed (3,855 repair buffers)
     - :doc:`rhs-route-12`
   * - tile-route-15
     - dslash_tile and dslash_rhs
     - ``make signoff`` on a fresh clone of 0bbb215 (brought to 73e83e9), the top on the partition of rhs-route-10; partition SIGNOFF PASS with ``--record``, top SIGNOFF FAIL (electrical, clocks, levels)
     - +36.4 (top); +17.6 (partition)
     - 0
     - +6.3 (top); +6.1 (partition)
     - 0
     - 0 (router)
     - 2,561.5 um2 of the top's 16,904 cells (6,451 repair buffers); 29,921 partition cells placed
     - :doc:`tile-route-15`
   * - rhs-route-13
     - dslash_rhs
     - final views at 1408478 (rhs-route-12's flow), the first layout of the reset and LANES = 3 mends; clock transition at ``SS_EOL`` measured
     - +25.2 (ECO estimate)
     - ``-``
     - +5.5 (ECO estimate)
     - ``-``
     - 0 (router)
     - not signed off; 73 clock pins over 60 ps at ``SS_EOL``, worst 69.3 ps
     - :doc:`rhs-route-13`
   * - rhs-route-14
     - dslash_rhs
     - final views at b6adb71 with BUFx8 leaf buffers and clock-driver sizing; SIGNOFF PASS with ``--record``
     - +28.3 (func, SS_EOL)
     - 0
     - +6.1 (func, FF)
     - ``-``
     - 0 (router)
     - 4,066.9 um2 of 29,566 placed cells (3,797 repair buffers); clock transition 51.4 ps at ``SS_EOL``
     - :doc:`rhs-route-14`
   * - tile-route-16
     - dslash_tile
     - detailed routing at 7279eed on the partition of rhs-route-14, when the session ended; not signed off
     - ``-``
     - ``-``
     - ``-``
     - 0 (global route)
     - ``-``
     - 10,252 cells at synthesis; one ``ctrl_clk`` port register 102.2 ps after the mean on the clock-tree estimate
     - :doc:`tile-route-16`
   * - tile-route-17
     - dslash_tile
     - final views from the clock-tree stage at f9083f6 with the ECO's hold pass (5018817) run by hand, on the partition of rhs-route-14; top SIGNOFF FAIL (equiv, rtl, gatesim: ``u_axi_regs/write_strobe`` taken off its clock gate), partition SIGNOFF PASS
     - +3.7 (top, func, SS_EOL)
     - 0
     - +2.5 (shift, FF)
     - 0
     - 0 (router)
     - not signed off; clock transition 52.6 ps at ``SS_EOL``; flat setup -11.3 ps
     - :doc:`tile-route-17`
   * - tile-route-18
     - dslash_tile
     - final views from synthesis at dd18602 (power-up gate, fill counters, partition detour) on the partition of rhs-route-14; both levels pass every sign-off check of the design; not signed off: flat setup misses
     - +5.1 (top, func, SS_EOL)
     - 0
     - +5.4 (shift, FF)
     - 0
     - 0 (router)
     - 2,626 um2 of 17,833 placed cells (7,290 repair buffers); clock transition 58.7 ps at ``SS_EOL``; flat setup -11.7 ps, flat hold +1.4 ps
     - :doc:`tile-route-18`
   * - tile-route-19
     - dslash_tile
     - final views from synthesis at 817b61b (levels balanced, site-count increment apart, control phase register held, setup step on the ECO's database) on the partition of rhs-route-14; setup, hold and flat timing pass; not signed off: the clock transition at TT misses on one control-tree net
     - +28.2 (top, func, SS_EOL)
     - 0
     - +2.0 (func and shift, FF)
     - 0
     - 0 (router)
     - 2,676 um2 of 18,324 placed cells (7,724 repair buffers); clock transition 73.4 ps at TT and 94.0 ps at ``SS_EOL``; flat setup +25.7 ps, flat hold +2.0 ps
     - :doc:`tile-route-19`
   * - tile-route-20
     - dslash_tile
     - final views from the clock tree at e9dc4c4 (max_length buffers left in place on the control tree, hold passes at the fast corner in both modes) on tile-route-19's placement and the partition of rhs-route-14; SIGNOFF PASS at both levels; flat hold +4.3 ps, under a release's +5 ps
     - +26.3 (top, func, SS_EOL)
     - 0
     - +7.0 (func and shift, FF)
     - 0
     - 0 (router)
     - 2,677 um2 of 18,332 placed cells (7,732 repair buffers); clock transition 44.1 ps at TT and 51.0 ps at ``SS_EOL``; flat setup +24.2 ps, flat hold +4.3 ps
     - :doc:`tile-route-20`
