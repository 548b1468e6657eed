Top, fourth pass: the closing run from a fresh clone
====================================================

The first closing run of both levels, in a fresh clone with an empty build folder and 8 threads. The partition is rhs-route-5. The top was taken to detailed routing with ``make route-dslash_tile`` at commit df8d97b, and ``make signoff`` at commit a774ac0 then resumed from the saved stages: the top's final views, the bump check, the hand-off copy, ``signoff run`` at both levels in both modes and at the three corners, the four-state run, scan shift on the final netlists, clock layers, threshold share and flat timing. The top's clock tree stage stopped twice on errors in the new balancing step (a bracket, then the pin buffers matching ``u_rhs*``), each fixed and resumed from the clock tree stage. ``make signoff`` stopped at the flat setup failure, and ``make flat-timing-fast`` was run after it by hand.

The ECO stage was not in this run. Its incremental version was tried on a copy of rhs-route-5 with a tightened slew target: 61 cells added, 155 nets changed, and the detailed route took 41 minutes and left 177 markers, so it is not ready for the flow.

What changed from tile-route-3
------------------------------

- ``flow/dslash_tile/place_after.tcl`` moves cells that global placement leaves on top of a partition to the partition's nearest edge before legalization. In a trial placement 218 such cells stopped legalization (DPL-0036), here 203 were moved.
- The clock follow-up reads the partition's insertion from its Liberty view (min and max ``clock_tree_path``, 208.5 and 260.7 ps) and adds delay buffers ahead of each partition's pin buffer until the partition's registers, taken at the middle of the two figures, are level with the top's. ``u_rhs1`` and ``u_rhs2`` got one buffer each; the flow's estimate then put every partition within 12 ps of the top's registers (631 ps).
- The tree builder's copy of the control clock divider, seen in a trial, is merged back into the divider. There was none in this run.
- The slew repair on the global routes is shared with the partition.

Stages took 2 minutes (clock tree), 22 minutes (global route, 5 of them in the slew repair) and 47 minutes (detailed route, 23.9 GB, 7,048 violations after the first pass, then 1,411, 1,442, 361, 96, 20, 15, 26, 14 and 0).

Results
-------

=========================================== ====================== ======================
Item                                        tile-route-3           tile-route-4
=========================================== ====================== ======================
partition under it                          rhs-route-4 (OPEN)     rhs-route-5 (PASS)
``signoff run`` verdict                     OPEN, 27 passed        FAIL, 26 passed
setup slack, func, SS_EOL                   +30.1 ps               -9.2 ps (22 endpoints)
hold slack, FF                              +3.9 ps                +8.6 ps
data slews over 110 ps, SS_EOL              4, up to 118.3 ps      2, up to 117.1 ps
IR drop, VSS and VDD                        1.36%, 1.27%           1.36%, 1.27%
levels                                      OPEN                   pass
flat setup, SS_EOL                          +3.9 ps                -35.9 ps (53 endpoints)
flat setup through the partition boundary   +3.9 ps                +83.8 ps
flat hold, FF                               +3.9 ps                +5.4 ps
flat hold through the partition boundary    +12.0 ps               +14.4 ps
clock length on M6 and M7 above the leaves  83.97% of 4,499 um     84.01% of 4,399 um
SLVT share                                  2.44%                  2.46%
placed cells of the top                     23,690                 23,530
cells of both levels (sign-off)             109,330                109,330
die area (goal 193,530 um2)                 190,814 um2            190,814 um2
power, workload                             247.2 mW               247.1 mW
four-state, scan shift on final netlists    pass                   pass
=========================================== ====================== ======================

Setup
-----

Every failing setup path starts at ``vec_data[105]`` or its neighbours, the vector word's right-hand-side tag, and ends at the plane and site counters of ``u_vector_distribution``:

.. code-block:: text

    Startpoint: vec_data[105] (input port clocked by core_clk)
    Endpoint: u_vector_distribution/plane[7]$_SDFFE_PP0P_
         0.5984   u_vector_distribution/site[19]$_SDFFE_PP0P_/CLK   (budget reference)
         0.3600   input external delay
         0.1481   input350, wire22127, wire22126, clone13550, rebuffer13553
         0.2359   tag decode to plane[7]/D
         1.4255   u_vector_distribution/plane[7]$_SDFFE_PP0P_/CLK
        -0.0092   slack (VIOLATED)                              func, SS_EOL

The budget counts from the mean arrival of the port registers, 0.598 ns, while the capturing counter is clocked at 0.516 ns, 82 ps earlier, and the tag crosses the hub over four wire buffers first. Flat timing, which takes the mean over both levels, reads the same paths at -35.9 ps. The top's registers spread over 113 ps at ``SS_EOL`` in this run. A fix needs the counters' clock taken later or the tag decode placed nearer the notch edge.

Hold
----

The worst hold path is a scan shift path inside a result FIFO (``g_fifo[3].u_fifo/entry[0][73]`` to ``entry[1][73]/SI``, +8.6 ps at FF). The clock tree stage added 5,162 hold buffers for 2,686 endpoints and global routing 163 more.

Clock balance
-------------

Sign-off reads the top's registers at a mean of 559.6 ps at ``SS_EOL``, and the partition's own clock-layer script reads its registers at a mean of 259.9 ps behind its pin, against the 234.6 ps that the Liberty view's two figures give. The balancing step therefore left the partitions about 25 ps late of its target. Flat hold through the boundary rose from +12.0 to +14.4 ps, and flat setup through the boundary is +83.8 ps. The flow's hold margins (AXI inputs -70 ps, stream inputs -35 ps, core to control 110 ps without clock latency) were all kept for this run.

Repair buffers
--------------

``scripts/report/repair_buffers.tcl`` on the global-route database counts 13,060 repair buffers by the class of the net they serve, with the guide length of their output nets. The record of tile-route-3 gave about 10,000 of its buffers as slew repair and 3,100 as hold. This script also counts the buffers inside the hierarchy, so the figures are not comparable.

======================= ====== ====== ====== ======== ======== ======== ======== ======== ========
Class                   slew   hold   port   M2 um    M3 um    M4 um    M5 um    M6 um    M7 um
======================= ====== ====== ====== ======== ======== ======== ======== ======== ========
scan                    547    3,037  10     15,289   12,022   1,098    843      237      72
AXI                     504    310    59     3,939    15,507   574      1,426    133      62
vector                  23     673    107    2,239    4,274    1,364    2,640    358      703
link                    6      2,235  257    6,118    6,198    1,933    2,500    546      389
result                  224    54     108    3,504    1,682    2,224    347      533      0
fill                    503    0      0      5,217    2,377    8,272    2,554    5,299    0
broadcast               211    0      0      2,358    727      2,170    709      898      3
reset, credit           18     0      3      118      419      242      93       0        0
hub, by driving unit    3,037  1,134  0      35,752   33,546   21,776   5,064    6,032    641
======================= ====== ====== ====== ======== ======== ======== ======== ======== ========

About 5,070 are slew repair and 7,440 hold repair. The nets that slew repair split run mostly on M2 to M4, at 20 to 46 ohm/um against 12 on M6 and M7. The hold buffers sit mostly on scan paths and on the 256 link inputs, as before.

A trial global route of this run's clock-tree database with ``-resistance_aware`` and 10% critical nets inserted 959 slew buffers in the stock repair and the two rounds after it, against 967 without, so the router's resistance-aware mode does not move these nets to the upper layers.

Clock layers
------------

The top's non-leaf clock has 84.01% of its 4,399 um on M6 and M7 (M5 8.01%, M4 4.19%, M3 2.14%, M2 1.65%). A global route of this run's clock-tree database alone gave these ten trunk nets the most guide length below M6 (um below M6 of the net's total):

=============================================== ========= =======
Net                                             below M6  total
=============================================== ========= =======
``clknet_0_u_mid_stage/_200_``                  127.1     127.1
``clknet_3_7__leaf_core_clk_regs``              77.0      123.7
``clknet_0_u_right_stage/_192_``                66.7      96.3
``clknet_1_1__leaf_u_link_prefetch/_2508_``     62.7      99.2
``clknet_leaf_3_core_clk``                      60.4      60.4
``clknet_3_2__leaf_core_clk_regs``              46.2      81.5
``sram_clock_net_1_1``                          37.1      38.2
``net13461``                                    34.2      75.8
``clknet_2_3_0_u_vector_distribution/_0546_``   30.2      46.7
``clknet_2_0_0_ctrl_clk_regs``                  27.4      70.1
=============================================== ========= =======

Of the 178 trunk nets, 15 drive clock gates. The global router's source takes a net with a register clock pin as a leaf net and routes it in the signal range, and a clock gate's clock pin counts as one there. The guides of all trunk nets had 68.7% of their 6,982 um on M6 and M7. Rerouting every trunk net incrementally with the signal range cut to M6 and M7 left the share at 68.7%. The first net, a gated tree's root net that drives buffers only, is routed wholly below M6 although the router should take it as a non-leaf clock net; its cause is not found yet.

Not checked in this run: the ECO stage, and the removal of the flow's hold margins.

.. image:: pictures/tile-route-4.png
