Partition, repair buffers at placement: trials on rhs-route-8's flow
====================================================================

Trials of the partition's placement and its slew repair, each a clone of rhs-route-8's flow with the changes in its row (the last on rhs-route-9's flow), built from synthesis to global routing with 4 threads. Each is counted with ``scripts/report/repair_buffers.tcl`` on the resize stage's database (``3_4_place_resized``) and on the global-route database, and the unit centres come from the resized database.

Where the slew buffers come from
--------------------------------

In rhs-route-7 and rhs-route-8 the timing-driven placer kept the buffers of its own ``repair_design`` (``place*``, 2,935 of them in rhs-route-8 before the resize stage). They are laid while the cells still overlap, and the placer then spreads them. On the write bus each bit's tree went from the fill register's inverter near the pin corner down to the bottom row, along it and back up into the bank channels: 21 to 23 buffers and about 1,000 um of wire for eight loads. Without them the resize stage buffers the legal placement, and a bit of the write bus climbs the first inner channel to its pin height and runs across the row with about two buffers in each channel:

.. code-block:: text

    driver _0687_ INVx4_ASAP7_75t_R at 32.0,68.6
    wire15733 BUFx4f_ASAP7_75t_L A at 40.7,97.5
      wire15732 BUFx6f_ASAP7_75t_L A at 41.2,139.9
        ...
        load_slew15729 BUFx6f_ASAP7_75t_L A at 80.7,144.2
          wire15728 BUFx6f_ASAP7_75t_L A at 83.8,144.2
            load_slew15727 BUFx4f_ASAP7_75t_L A at 121.6,144.2

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - repair buffers after resize
     - repair buffers after global route
     - adopted
   * - rhs-route-8 as built
     - 4,721
     - 5,408
     - ``-``
   * - ``GPL_KEEP_OVERFLOW = 0``: placer's buffers dropped
     - 4,101
     - 5,011
     - in rhs-route-9 to rhs-route-11, then no (rhs-route-12)
   * - the above, lanes held in a region under the middle of the bank row
     - 4,577
     - ``-``
     - no
   * - the above, ``PLACE_DENSITY`` 0.70 in place of 0.62
     - 3,981
     - 4,852
     - no
   * - the above, slew margin 0 at placement and 10% in the global-route rounds (10% and 25% before)
     - 3,675
     - 4,768
     - yes
   * - rhs-route-9's flow (the two adopted above, setup margins and hold margins by kind), as built
     - ``-``
     - 4,647
     - ``-``
   * - rhs-route-9's flow, the write bus held out of the placement repair and repaired on its global routes
     - 2,760
     - 4,185
     - yes
   * - rhs-route-11's flow with the placer's buffers kept and the write bus held from global placement on (rhs-route-12)
     - 2,898
     - 3,822
     - yes

Without the placer's buffers the bank inputs fell from 2,135 to 1,091 slew buffers at the resize stage. The lanes gained some (1,494 to 1,505 at resize, 1,566 to 1,940 after global routing), because the placer's buffers had also served their long control nets.

Lanes under the middle of the row
---------------------------------

The specification placed the lanes next to the middle of the bank row. This trial held every cell of both lanes and the operand registers in an inclusive region from (30, 20) to (132, 84) um, and it moved the lanes from (49, 59) and (70, 31) um to (97, 43) and (64, 60) um. Global placement ended with 15% more wire (172,362 um against 149,881 um), and the resize stage placed 476 more repair buffers: 213 more in the lanes, 199 more on the bank inputs and 80 more in the results. The lanes' other buses (the broadcast in, the accumulators to the renormalization and the results out) all run to the pin corner, and only the read words come from the middle, where their registers are fixed. Detailed placement then stopped (DPL-0036), because the repair buffers belong to no region. The corner placement is the shorter one, and the specification's floorplan section now says so.

.. image:: pictures/rhs-place-2-corner.png
   :width: 45%

.. image:: pictures/rhs-place-2-middle.png
   :width: 45%

The first picture is the resize stage without the placer's buffers, the second the same with the lanes in their region (grey box).

Density and slew margin
-----------------------

``PLACE_DENSITY`` 0.70 packed the cells tighter and saved 159 buffers after global routing, most of them in the lanes (1,940 to 1,846). It was not taken, because it saves little and the lanes' multiplier arrays are the congested part of the block.

The placement repair kept a 10% slew margin, and the global-route rounds 25%, for the gap to sign-off's extraction. The ECO now repairs slews on its own extraction with 15%, so the placement estimate is repaired without a margin and the global-route rounds with 10%. The resize stage then placed 426 fewer buffers, and the rounds after global routing put 183 of them back (4,768 against 5,011).

The write bus
-------------

Each bit of the write bus reaches the eight banks at its pin height, across the row and over the banks, where global routing puts it on M5 and M6 (15,738 um of M6 in the bank inputs' class after global routing). The placement estimate times every wire as the platform's average lower-layer wire, 32 ohm/um against 12 to 19 ohm/um on M6 and M5, and the resize stage buffered each bit about every 30 um. The last trial, on rhs-route-9's flow (commit 48ee60d), holds the 104 nets that reach four or more bank inputs (``dont_touch``) through the resize and clock tree stages and releases them before global routing, so that the stock repair after global routing buffers them on their routes. The bank inputs' slew buffers fell from 1,055 to 667 and their hold buffers from 197 to 155; the repair after global routing inserted 819 buffers instead of 302. Setup after global routing ended at +6.8 ps against the flow's 20 ps margin, on scan enable paths of the flow mode, which sign-off's modes hold constant.
