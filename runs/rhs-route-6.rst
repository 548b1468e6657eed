Partition, sixth pass to GDS: the closing run with the ECO stage
=================================================================

``make final-dslash_rhs abstract-dslash_rhs`` (8 threads) in a fresh clone at commit c4a8b19 with an empty build folder, then ``make signoff`` at commit 6d6ee38 in the same clone, which ran the ECO's setup repair and the abstract again. ``signoff run signoff/dslash_rhs.toml`` was run once more beside the top's routing, with ``--out`` of its own, to read the partition's figures early. It is the partition of tile-route-5.

What changed from rhs-route-5:

- ``make final-dslash_rhs`` now always runs the ECO stage on the routed database (``flow/common/eco.tcl``). It reads the database's own extraction, repairs slews with a 15% margin and, when setup is below zero, setup to 5 ps above it by threshold swaps, sizing and buffers, and routes only the nets that changed.
- The abstract stage writes the registers' mean clock arrival behind the clock pin for each corner beside the Liberty views, which the top balances against.

Synthesis to global route took 13 minutes and detailed route 35 minutes, as in rhs-route-5. The ECO stage took 15 minutes. Its extraction read setup at -13.4 ps against the flow's constraints, in which the scan controls are free and every scan path is timed at the core period, while sign-off reads +18.7 ps on the same routes. The repair swapped 14 cells to a faster threshold and upsized 2, which changed 14 nets, and the router took them to no violation:

.. code-block:: text

    eco: before setup -13.4 ps, hold +3.4 ps, slew 0 (0 on data nets) worst 96.9 ps of 110.0 ps, ...
    [INFO RSZ-0051] Resized 16 instances: 2 up, 0 up match, 0 down, 14 VT
    eco: 14 nets changed
    eco: after setup +21.9 ps, hold +3.2 ps, slew 0 (0 on data nets) worst 96.9 ps of 110.0 ps, ...

=========================================== ====================== ======================
Item                                        rhs-route-5            rhs-route-6
=========================================== ====================== ======================
``signoff run`` verdict                     FAIL (stale row)       PASS, 28 passed
setup slack, func, SS_EOL                   +18.7 ps               +18.6 ps
hold slack, func, FF                        +5.5 ps                +5.3 ps
data slews over 110 ps, SS_EOL              0, worst 96.9 ps       0, worst 96.9 ps
IR drop, VDD and VSS                        0.24%, 0.28%           0.24%, 0.28%
clock length on M5 and M6 above the leaves  92.81% of 3,443 um     92.81% of 3,443 um
register mean behind the clock pin          260.0 ps (own script)  247.0 ps (abstract, slow)
SLVT share                                  0.42%                  0.46%
power, workload                             55.6 mW                55.6 mW
die area (sign-off goal 29,060 um2)         29,057 um2             29,057 um2
=========================================== ====================== ======================

The two register means differ in their conditions. The clock-layer script reads the routed partition with the clock port's driving cell and sign-off's extraction, and the abstract stage reads it without a port driver, as the timing views are written, so the abstract's figure is the one that matches the Liberty view that the top loads. Sign-off reads the port registers at a mean of 240.2 ps at ``SS_EOL``.

``signoff run`` gave SIGNOFF PASS with 28 checks passed and lock, frozen, antenna, rebuilt, levels and faults not applicable. The fast corner's hold of +5.3 ps is on the scan path of rhs-route-5 and leaves little of the 4 to 6 ps that flat timing loses inside a block.

.. image:: pictures/rhs-route-6.png
