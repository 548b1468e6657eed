Partition, fifth pass to GDS: frozen outline and anchored read multiplexer
==========================================================================

``make route-dslash_rhs``, then ``make final-dslash_rhs abstract-dslash_rhs`` (8 threads), in a fresh clone at commit bef3f23 with an empty build folder, judged with ``signoff run signoff/dslash_rhs.toml`` and ``make clock-layers-dslash_rhs vt-share-dslash_rhs`` in the same clone. It is the partition that the top of tile-route-4 is built on.

What changed from rhs-route-4:

- The floorplan holds the outline fixed at RTL freeze, 166.08 x 174.96 um (29,057 um2), and stops when the netlist would fill more than 54% of the core. The synthesized netlist fills 53.47%.
- ``flow/dslash_rhs/place_before.tcl`` fixes the 104 read word registers of ``u_read_mux`` (the bits that the lanes use) under the middle of the bank row for global placement, and ``place_after.tcl`` releases them. In rhs-route-4 the read multiplexer followed the lanes to the pin corner at the lower left, and the far bank pairs drove it over about 140 um (read from the routed picture of that run).
- ``flow/common/grt_slew.tcl``, the top's slew repair on the global routes with a 25% margin, now also runs in the partition.

Synthesis to global route took 17 minutes, detailed route 33 minutes (16.9 GB, 9,467 violations after the first pass, then 1,556, 1,266, 99, 30, 3, 3 and 0), final views and abstract 4 minutes. In placement the read multiplexer's 1,030 cells sit from x = 34 to 132 um under the bank row, centred at x = 81 um, against a core centre of 83 um.

=========================================== ====================== ======================
Item                                        rhs-route-4            rhs-route-5
=========================================== ====================== ======================
data slews over 110 ps, func, SS_EOL        2, up to 114.1 ps      0, worst 96.9 ps (``scan_out[0]``)
read bus, bank output to read multiplexer   far pairs about 140 um 832 nets, 33,760 um, farthest pin to load 70.3 um
setup slack, func, SS_EOL                   +13.0 ps               +18.7 ps
hold slack, func, FF                        +14.7 ps               +5.5 ps
IR drop, VDD and VSS                        0.25%, 0.28%           0.24%, 0.28%
routing markers, DRC, LVS                   0, pass, pass          0, pass, pass
wire length                                 260,075 um             260,219 um
clock length on M5 and M6 above the leaves  94.64% of 3,442 um     92.81% of 3,443 um
clock insertion, SS_EOL (own script)        240 to 289 ps          239 to 287 ps, mean 260 ps
SLVT share                                  0.44%                  0.42%
logic cells (sign-off ``size``)             24,886                 24,886
power, workload                             55.7 mW                55.6 mW
die area (sign-off goal 29,060 um2)         29,057 um2             29,057 um2
=========================================== ====================== ======================

``signoff run`` passed 27 checks and failed ``electrical`` on one item only, ``pending/*``: "nothing fails under the pending row dslash_rhs:electrical: remove the row". Every slew, capacitance and fanout item passed, so the row was removed from ``signoff/pending``; the passing verdict comes from the next full run. The fast corner's hold fell from +14.7 to +5.5 ps on a scan path (``g_lane[1].u_lane/hop[1]`` to ``operand[0][65]/SI``), inside the flow's 20 ps margin, which the router's detours took. That leaves about 5 ps for the hold loss that flat timing sees inside a block.

The Liberty view of this run gives the partition's clock insertion as 208.5 ps to its earliest sink and 260.7 ps to its latest, while the clock-layer script reads a register mean of 259.9 ps. The mean lies near the latest sink, because the SRAMs and most lanes' registers hang late on the tree, so the middle of the two Liberty figures (234.6 ps), which the top's flow used to balance its tree, is about 25 ps early.

Not run on this database: the scan shift and four-state scripts (they run on the final netlists of both levels in tile-route-4).

.. image:: pictures/rhs-route-5.png
