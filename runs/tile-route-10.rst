Top, area recovery, second attempt: scan chains ordered by leaf clock net
=========================================================================

The second attempt at the top's placed cells, at commit 941428b: tile-route-9's flow with the top's two scan chains stitched again once the clock tree is built. It ran in a clone beside the project with tile-route-8's partition build and 8 threads, from synthesis to global routing (``make grt-dslash_tile``), where the placed cells are known to within the ECO's few hundred. It was not routed, because the third attempt, which builds on it, was ready by then and the machine holds one detailed route at a time (25 GB each).

Cause and change
----------------

In tile-route-9 the scan chains held 2,021 of the top's 3,229 hold cells. The chains are stitched by location after global placement, before the tree exists, so neighbours in a chain often hang on different leaf buffers, or on different clock gates' subtrees. On tile-route-8's clock-tree database with no hold repair, 425 scan inputs had negative hold at FF, for instance:

.. code-block:: text

    303.3 ^ u_mid_stage/fill_data_out[26]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    336.9 v u_mid_stage/fill_data_out[26]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
    345.7 ^ u_mid_stage/fill_data_out[21]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)

``flow/dslash_tile/scan_order.tcl`` now runs in the clock-tree stage after the tree's own edits. It takes the chains apart, with the slew buffers that served only them, and stitches them again with the same lengths, the same domain order and the same lockup latch. The flip-flops of each domain are grouped by the net on their clock pin, the groups follow a serpentine over their centres in bands of 21.6 um and the flip-flops of a group a serpentine in bands of 4.32 um:

.. code-block:: text

    scan order: 3428 flip-flops in 278 leaf groups, 2 clock domains
    scan order: 79 buffers of the old chains removed
    scan order: chain 8, 1714 flip-flops over 154 leaf groups, 4584.5 um between flops, first u_left_stage/plane_filled_out\[0\]$_SDFF_PN0_, last u_vector_distribution/site\[7\]$_SDFFE_PP0P_
    scan order: chain 9, 1714 flip-flops over 125 leaf groups, 6016.7 um between flops, first u_vector_distribution/site\[23\]$_SDFFE_PP0P_, last u_axi_regs/axi_rresp\[1\]$_SDFFE_PN0P_

The chains are 10,601 um long between flip-flops, against 9,740 um estimated at stitching.

Results
-------

On the same placement, before hold repair, the scan inputs with negative hold at FF fell from 425 to 48, and those between 0 and 15 ps from 1,450 to 776. The hold cells at the clock tree and after global routing, against tile-route-9, by the class of the net they serve (slew buffers, hold buffers and cells):

============================== ================== ==================
Class, after global routing    tile-route-9       tile-route-10
============================== ================== ==================
scan                           564 / 2,018        568 / 1,045
link inputs                    13 / 423           13 / 411
vector inputs                  62 / 137           69 / 136
AXI4-Lite                      538 / 78           538 / 84
link buffer's own nets         1,039 / 398        1,052 / 499
other hub units                2,134 / 171        2,142 / 238
fill, broadcast, result        966 / 0            960 / 0
placed cells of the top        19,585             18,768
============================== ================== ==================

Global routing's timing repair ended with setup at -10.2 ps in the flow's two-corner estimate (-7.6 ps in tile-route-9), on the vector distribution's plane counters, which the slow-corner ECO repairs. The scan-shift simulation was not run on this attempt, since it has no final netlist; the third attempt, which keeps this stitching, passes it.

What follows
------------

Of the 1,045 scan hold cells, 776 sit on paths that had between 0 and 15 ps of hold before repair, where only the flow's 15 ps margin asks for a cell. The third attempt weighs that margin against what routing moved.
