Partition, area and power: the placer's buffers kept, the write bus held to global routing
==========================================================================================

rhs-route-9 to rhs-route-11 dropped the timing-driven placer's buffers, and the resize stage then sized 1,402 drivers up, which with setup repair to 20 ps put the partition's power above release 1.1's. This run keeps the placer's buffers, as releases 1.0 and 1.1 did, and holds the write bus (``dont_touch``) from global placement until global routing, so that neither the placer nor the resize stage buffers it on the placement estimate. Setup is repaired to 10 ps in the flow (rhs-route-11). It ran in a clone of commit 13383ff with these changes, from synthesis to the final views with 8 threads; commit 946b918 holds the same flow.

``signoff run signoff/dslash_rhs.toml --only timing,power,placement,size``:

.. code-block:: text

    figures: ... cell_area_um2=4051.4 power_mw=55.182 period_ns=0.909 setup_slack_ns=0.009502 hold_slack_ns=0.006439 ...
    placed_cells=29436 logic_cells=24886

Results
-------

===================================== =================== =================== ===================
Figure                                rhs-route-7 (1.1)   rhs-route-10        rhs-route-12
===================================== =================== =================== ===================
placed cells                          34,555              29,921              29,436
repair buffers after global routing   8,960               4,185               3,822
repair buffers, final database        8,960               4,325               3,855
power, workload, ``SS_EOL``           55.62 mW            55.81 mW            55.18 mW
clock tree                            1.886 mW            1.947 mW            1.907 mW
registers                             2.692 mW            2.810 mW            2.735 mW
buffers                               2.134 mW            2.050 mW            1.555 mW
combinational                         4.155 mW            4.252 mW            4.232 mW
SLVT cells                            398                 2,696               728
setup at ``SS_EOL``                   +18.6 ps            +17.6 ps            +9.5 ps
hold at FF                            +5.3 ps             +6.1 ps             +6.4 ps
===================================== =================== =================== ===================

The final database by class:

.. code-block:: text

    repair buffers: 3855 in build/dslash_rhs/final.odb
    repair buffers: class                        slew   hold   port      M2      M3      M4      M5      M6
    repair buffers: scan                          197     75      1    1173    2020     609      40       0
    repair buffers: reset                           6      2      1      62     145      65       1       0
    repair buffers: clock                           1      0      0       0       1       1      18      18
    repair buffers: bank inputs                   846    161     66    1386    9542    1772    6048   14556
    repair buffers: bank read data                284      0      0    1908    1081    3512     183    1258
    repair buffers: broadcast                      47    100     67     606     976     586      46       0
    repair buffers: lanes                        1499     16      0    8495   14240    5645     477       5
    repair buffers: results                       229      1    105    1486    1972    1397      19      53
    repair buffers: control                        95      0      1     728    1384     238     246     285

The resize stage sized 22 cells instead of 1,402 and the partition has 728 SLVT cells instead of 2,129 to 2,696, so the power fell 0.44 mW below release 1.1's. The lanes keep 1,499 slew buffers, 350 fewer than without the placer's buffers.

What failed
-----------

Setup ended at +9.5 ps, 0.5 ps under the +10 ps that the release keeps, on the reset input into the sequencer (``core_rst_n`` to ``u_sequencer/lookahead_max[4]``). The ECO's extraction read +25.3 ps of setup and +1.1 ps of hold; its hold repair put 33 cells in, took setup to +15.3 ps and kept no setup margin:

.. code-block:: text

    eco: before setup +25.3 ps, hold +1.1 ps, slew 0 (0 on data nets) worst 106.0 ps of 110.0 ps, ...
    eco: 33 cells added, 41 cells to legalize
    eco: after setup +15.3 ps, hold +4.9 ps, slew 0 (0 on data nets) worst 93.2 ps of 110.0 ps, ...

The ECO's hold repair now keeps the partition's 15 ps setup margin (commit 946b918). The ECO and final stages ran again in the same clone with that ECO, from the same routed database: its hold repair again put 33 cells in, and setup stayed at +25.2 ps on the extraction:

.. code-block:: text

    eco: after setup +25.2 ps, hold +5.5 ps, slew 0 (0 on data nets) worst 93.2 ps of 110.0 ps, ...
    figures: ... cell_area_um2=4051.4 power_mw=55.182 period_ns=0.909 setup_slack_ns=0.010851 hold_slack_ns=0.006439 ...
    placed_cells=29436 logic_cells=24886

Sign-off then read +10.9 ps of setup on the same reset path and +6.4 ps of hold (``g_lane[0].u_lane/partial_carry[2][5]`` to ``g_lane[1].u_lane/term_im[9]``), with the placed cells and power unchanged. The margin above the +10 ps floor is thin: the ECO's extraction and flow-mode constraints read this reset path 14 ps better than sign-off does.

A full ``signoff run signoff/dslash_rhs.toml --record`` on that final database, with its own ``--out``, passed every check and wrote the partition's rows of ``runs/signoff.csv``:

.. code-block:: text

    PASS  drc          3 of 3 items passed, 627 s
    PASS  mutants      2 of 2 items passed, 699 s
    figures: bench_cycles_per_result=72.03 synth_cells=27809 ... cell_area_um2=4051.4 wire_length_um=2.0254e+05 power_mw=55.182 period_ns=0.909 setup_slack_ns=0.010851 hold_slack_ns=0.006439 ...
    SIGNOFF PASS dslash_rhs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. image:: pictures/rhs-route-12.png
   :width: 45%
