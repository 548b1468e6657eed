Partition, area recovery, first attempt: hold cells, scan order by leaf, fanout 40
==================================================================================

The first attempt at the partition's placed cells, in a clone of f7168c2 with these changes, from synthesis to the final views with 8 threads. They take over what release 1.1 did at the top:

- the scan chains are stitched again by leaf clock net once the tree exists (``flow/common/scan_order.tcl``, moved there from the top's flow);
- the clock tree stage repairs hold with the library's hold cells HB1xp67 to HB4xp67, which the don't-use list otherwise bars, to 15 ps on every path but the scan inputs fed from their own leaf, and those to 5 ps;
- global routing and the ECO repair hold to 5 ps (``HOLD_SLACK_MARGIN``, ``ECO_HOLD_MARGIN``), in place of the flat 20 ps;
- the flow mode's fanout limit is 40, not 20.

``signoff run signoff/dslash_rhs.toml --only timing,power,placement,size`` on the final database:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 76 s
    PASS  clocks       10 of 10 items passed, 138 s
    PASS  power        3 of 3 items passed, 186 s
    figures: ... cell_area_um2=4203.7 power_mw=55.305 period_ns=0.909 setup_slack_ns=0.008265 hold_slack_ns=0.005145 ...
    placed_cells=30980 logic_cells=24886

Results
-------

===================================== =================== ===================
Figure                                rhs-route-7 (1.1)   rhs-route-8
===================================== =================== ===================
placed cells                          34,555              30,980
logic cells                           24,886              24,886
repair buffers, final database        8,960               5,412
hold buffers on the scan chains       3,021               130
power, workload, ``SS_EOL``           55.62 mW            55.31 mW
buffers' power                        2.13 mW             1.79 mW
setup at ``SS_EOL``                   +18.6 ps            +8.3 ps
hold at FF                            +5.3 ps             +5.1 ps
===================================== =================== ===================

The stitching put the 2,720 flip-flops of the two chains in 196 leaf groups, and 2,524 scan inputs are then fed from their own leaf. At the clock tree stage hold repair found 356 endpoints below their margins and inserted 163 hold cells, against 2,857 endpoints in rhs-route-7. The bank inputs are unchanged at 2,171 slew buffers, still 21 to 23 on each bit of the write bus.

What failed
-----------

Setup at ``SS_EOL`` fell to +8.3 ps, below the +10 ps that the release keeps, on a combine path of lane 0 (``partial_carry[0][4]`` to ``align_re[26]``, 21 cells). The flow repairs setup to 0 ps and the ECO to 5 ps, both in the flow mode, and the ECO's extraction read -37.3 ps before its repair:

.. code-block:: text

    eco: before setup -37.3 ps, hold -3.8 ps, slew 0 (0 on data nets) worst 103.8 ps of 110.0 ps, ...
    eco route: 5_4_eco, detailed route took 29 min over 3 attempts, 0 violations, 35 nets routed
    eco: after setup +8.3 ps, hold +6.9 ps, slew 0 (0 on data nets) worst 92.6 ps of 110.0 ps, ...

In rhs-route-7 the same read was -13.4 ps, and the ECO's repair to 5 ps ended at +21.9 ps. The partition now repairs setup to 20 ps in the flow and to 15 ps in the ECO (``SETUP_SLACK_MARGIN``, ``ECO_SETUP_MARGIN``).

Hold moved by routing, measured again on this run as in rhs-route-7 (5th percentile): SRAM inputs -14.8 ps, data paths -6.2 ps, scan paths between leaves -5.3 ps, within a leaf -1.2 ps. The margins that followed are in rhs-route-7.

.. image:: pictures/rhs-route-8.png
   :width: 45%
