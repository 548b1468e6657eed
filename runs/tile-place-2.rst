Top, repair buffers at placement: trials on tile-route-8's floorplan
====================================================================

Trials of the top's placement and its slew repair, each in a copy of tile-route-8's saved stages (commit ec741b0) with 3 or 4 threads, to find what sets the number of slew buffers before the clock tree. Each counts the instances after ``repair_design`` at the resize stage (``3_4_place_resized``), against 21,275 before it and 22,154 after it in tile-route-8.

Where the slew buffers come from
--------------------------------

Timing-driven global placement runs ``repair_design`` twice and keeps what it inserts (``keep resizer changes at: 1``). In tile-route-8 the second pass, at 19% overflow, left 3,258 buffers (named ``place*``), and the resize stage added 879 more. The final database of tile-route-8 holds 5,283 slew buffers. 2,248 of the nets that they serve span less than 50 um and have four loads or fewer, and 1,000 of the buffers stand within 6 um of a driver that has no other load, often in short chains:

.. code-block:: text

    chain: driver u_axi_regs/_324_ (184.68, 187.65)
    chain:   place10105 BUFx3_ASAP7_75t_L (183.924, 190.35)
    chain:     place10104 BUFx3_ASAP7_75t_L (181.764, 193.32)
    chain:       place10103 BUFx3_ASAP7_75t_L (179.334, 196.56)
    chain:         place10102 BUFx6f_ASAP7_75t_L (177.876, 222.21)
    chain:           wire12767 BUFx6f_ASAP7_75t_L (178.092, 193.59)
    chain:             wire12766 BUFx6f_ASAP7_75t_L (175.554, 132.84)
    chain:               wire12765 BUFx6f_ASAP7_75t_L (175.554, 70.74)
    chain:                 output471 BUFx2_ASAP7_75t_L (175.5, 5.67)

The buffers beside their drivers mostly stand in for a stronger driver. At ``SS_EOL`` an x1 or x2 cell reaches the 99 ps target (110 ps less the 10% margin) at about 6 to 11 fF, and the hub's nets to the south edge, the partitions' junctions and the notch run 100 to 350 um.

Trials
------

============================================================== ===================== ============
Trial                                                          instances after       adopted
                                                               the resize stage
============================================================== ===================== ============
tile-route-8 as built                                          22,154                ``-``
placement buffers removed (3,273), then ``repair_design``      22,653 (+4,651)       no
buffers within 6 um of a sole driver removed (709), then       21,986                no
``repair_design``
``GPL_KEEP_OVERFLOW = 0`` (placement repair not kept)          stopped at 9,000 of   no
                                                               11,524 nets with
                                                               3,137 buffers
``PLACE_DENSITY`` 0.80 in place of 0.62                        22,626                no
``repair_design`` at the resize stage with a 5% or 0% margin   22,088 or 21,974      no
``set_max_fanout`` 40 in the flow mode, in place of 20         21,775                yes
``set_max_fanout`` 40 and placement not timing-driven          22,739                no
============================================================== ===================== ============

The fanout limit of 20 split the hub's wide enables and selects into one buffer for every 20 loads: 513 loads on the link buffer's row select, 209 on each result FIFO's write enable and 3,454 on ``scan_en``. At 40 the resize stage ends 379 instances lower. The slew margin at placement stays at 10%, because sign-off's extraction read ``scan_en`` slews up to 4% above the flow's estimate, and the removal of buffers beside their drivers gained 168 instances, which was left for later.

Not tried: a placement that keeps the hub's units together against the pins that pull them apart, and a synthesis that maps the hub to stronger cells. Both change the logic or the floorplan, not the repair.
