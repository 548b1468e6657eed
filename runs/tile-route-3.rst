Top, third pass to GDS
======================

The top from synthesis on the partition views of run rhs-route-4, built by ``make BUILD=build/p4 final-dslash_tile THREADS=8`` from commit 3247cd8 with the changes of commit a1c67a7. It is the first top built by ``make`` on the partition that ``make`` builds now. It was judged with ``signoff run signoff/dslash_tile.toml -D build=build/p4 --record`` and the project's scripts (``make BUILD=build/p4 flat-timing-slow flat-timing-fast clock-layers-dslash_tile vt-share-dslash_tile four-state`` and ``tests/scan_shift/run.sh --final``).

The top's ``config.mk`` gained its ``POST_GLOBAL_ROUTE_TCL`` line while the run was in placement, before the global-route stage read it; the stages before global routing do not read that variable. Since the Makefile hashes ``config.mk`` into the synthesis stage, the next ``make`` of the top starts again from synthesis.

Changes from tile-route-2
-------------------------

Each answers a miss of tile-route-2's sign-off or flat timing. All are in the flow's own mode or its hooks; the sign-off modes are unchanged.

- AXI inputs get a -70 ps minimum input delay in the flow. Shift mode times them from core_clk's mean arrival, and the control registers that take them stand behind the divider, up to 45 ps later; tile-route-2 missed shift hold by up to 44.5 ps on 20 of them.
- Stream inputs get a -35 ps minimum input delay in the flow. Flat timing counts the port budgets from the mean clock arrival over the registers of both levels, 31 to 45 ps ahead of the top's own mean, and tile-route-2 missed flat hold there by 15.2 ps.
- Hold from core to control registers is a 110 ps minimum delay without clock latency in the flow, in place of a false path (with both corners loaded the control clock's latency mixes them, which is why the false path was there). tile-route-2 missed func hold by 0.6 ps at ``u_axi_regs/status_events[3]``. Read on tile-route-2's routed database with the new constraints, that path showed -26.9 ps against the minimum delay, so the flow now repairs it.
- ``flow/dslash_tile/grt_after.tcl`` (``POST_GLOBAL_ROUTE_TCL``) repairs slews twice more on the global routes of the nets that the stock repair made, with a 25% margin. In tile-route-2 two nets that the stock repair split ran 171 um on M2 along the south edge, the only horizontal path under partition ``u_rhs1`` that is not blocked above M6, and reached 284 and 270 ps at ``SS_EOL``.

Flow
----

=========================================== ================================================
Stage                                       Result
=========================================== ================================================
Clock tree and repair (3.5 min)             setup +0.17 ps in the flow's mode; 2,944 hold buffers for 2,611 endpoints, hold +15.0 ps with the 15 ps margin
Global route (30.8 min)                     no overflow, 7.18% of resources; global route 820 s
Stock repair after global route             445 buffers for slew; setup +0.24 ps; 156 hold buffers
``grt_after.tcl`` (338 s)                   round 1: 587 slews at the 25% margin, 662 buffers in 357 nets; round 2: 5, 6 buffers; 1 left
Detailed route (69 min, 25.2 GB)            6,550, 1,039, 612, 21, 7, 7, 0 violations
Final and GDS (10 min)                      23,690 cells of the top, 3,041 um2 without fill and taps
=========================================== ================================================

The slew left after ``grt_after.tcl`` was ``u_left_return/wire22514/A`` at 325.8 ps on the global route, a net of two repair buffers 171 um apart on the bottom row, routed on M2 under ``u_rhs1`` (guide from x 175.6 to 347.1 um at y 1.7 to 2.3 um). Sign-off did not list it after detailed routing.

Sign-off
--------

The first ``signoff run ... --record`` ended ``SIGNOFF FAIL`` with 24 checks passed. slack, macros and ir failed only on their rows in ``signoff/pending``, which dated from tile-route-1 and tile-route-2 ("nothing fails under the pending row ...: remove the row"); electrical and levels were open. The rows were removed, and ``--only slack,macros,ir,electrical`` then passed slack (36 of 36 items), macros (11 of 11) and ir (2 of 2). A second full run with the updated rows, ``signoff run signoff/dslash_tile.toml -D build=build/p4 --record``, ended::

    SIGNOFF OPEN dslash_tile (not signed off): 27 passed; open: electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

Its figures are those in ``runs/signoff.csv``. levels is open because the partition's own run (rhs-route-4) is open on electrical.

=========================================== ================================== ==================================
Item                                        tile-route-2                       tile-route-3
=========================================== ================================== ==================================
setup, func, SS_EOL                         +22.5 ps                           +30.1 ps
hold, func, FF                              -0.6 ps (1 endpoint)               +3.9 ps
hold, shift, FF                             -44.5 ps (20 endpoints)            +3.9 ps
data slew, SS_EOL                           45 pins over, worst 283.9 ps       4 pins over, worst 118.3 ps
static IR drop, VSS and VDD                 not judged                         1.36% and 1.27% (limit 1.4%)
DRC, LVS, routing                           not judged                         pass
power, workload at SS_EOL                   not judged                         247.2 mW, 241.1 of it the partitions
cells of both levels (levels)               not judged                         109,330
=========================================== ================================== ==================================

The worst setup path at ``SS_EOL`` runs from ``vec_data[105]`` to ``u_vector_distribution/plane[6]``, and the worst hold at FF from ``u_axi_regs/sweep_planes[4]`` (control clock) to ``u_sweep_sequencer/planes[4]`` (core clock):

.. code-block:: text

    Startpoint: vec_data[105] (input port clocked by core_clk)
    Endpoint: u_vector_distribution/plane[6]$_SDFFE_PP0P_
        1.4353 ^ u_vector_distribution/plane[6]$_SDFFE_PP0P_/CLK (SDFHx3_ASAP7_75t_R)
        1.3859   data required time
       -1.3557   data arrival time
        0.0301   slack (MET)

    Startpoint: u_axi_regs/sweep_planes[4]$_SDFFE_PN1P_ (clocked by ctrl_clk)
    Endpoint: u_sweep_sequencer/planes[4]$_SDFFE_PN0P_ (clocked by core_clk)
        0.0039   slack (MET)

The four pins over the data slew limit at ``SS_EOL`` are ``u_result_collection/_1560_/B`` (118.3 ps), ``wire12845/A`` (112.7 ps), ``u_left_stage/bcast_out[42]/D`` (112.6 ps) and ``u_result_collection/place9802/Y`` (111.9 ps). TT and FF pass. They are routed wires that the last repair, on the global routes with a 25% margin, read as shorter.

The project's scripts:

=========================================== ==============================================
Script                                      Result
=========================================== ==============================================
``make flat-timing-slow``                   PASS, worst setup +3.9 ps, through the partition boundary (32,279 core_clk endpoints)
``make flat-timing-fast``                   PASS, worst hold +3.9 ps at ``u_sweep_sequencer/planes[4]``; +12.0 ps through the partition boundary
``make clock-layers-dslash_tile``           FAIL, 83.97% of 4,499 um of non-leaf clock on M6 and M7, against 90%
``make vt-share-dslash_tile``               PASS, SLVT 2.44% of 23,690 cells
``make four-state``                         PASS
``tests/scan_shift/run.sh --final``         PASS, both chains of the partition and all 10 chains of the top
=========================================== ==============================================

Clock layers: the shares were M2 1.57%, M3 2.23%, M4 4.68%, M5 7.55%, M6 42.40%, M7 41.57%. The cause was found on copies of tile-route-2's databases, by routing the same nets alone. With M7 in the signal range, the global router puts the vertical legs of trunk nets that have no non-default rule on M5 or M4, outside their M6 to M7 range. For example, ``clknet_3_3__leaf_core_clk_regs`` had 41 um on M5 with signals up to M7, and the same 41 um on M7 with signals up to M6. The detailed router's pin connections on M2 to M5 take another 9.5% of the length on nets whose guides lie wholly on M6 and M7. A trial global route with signals up to M6 reached 94.67% on the guides; after detailed routing that projects to about 85%, so no fix is in the flow yet.

The clock arrival at ``SS_EOL`` (``make clock-layers-dslash_tile``, extracted parasitics) was 352 to 1,110 ps at core_clk's 3,437 sinks. The partitions' clock pins are the earliest; the latest is the lockup latch, which the falling edge clocks. At the control clock's 75 registers it was 532 to 623 ps.

.. image:: pictures/tile-route-3.png
