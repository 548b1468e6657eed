Partition, area recovery, third attempt: the write bus repaired on its global routes
====================================================================================

The partition of run tile-route-15: ``make signoff`` in a fresh clone of commit 0bbb215 with an empty build folder and 8 threads. Over rhs-route-9 it holds the write bus out of the placement repair and repairs it on its global routes (rhs-place-2). While the partition was routed, the clone was brought to commit 73e83e9, so that the ECO read setup and hold again after its slew repair; no other input of a stage changed. ``signoff run signoff/dslash_rhs.toml --only timing,power,placement,size`` on the final database, ahead of the run's own sign-off:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 82 s
    PASS  power        3 of 3 items passed, 189 s
    figures: ... cell_area_um2=4225.3 power_mw=55.813 period_ns=0.909 setup_slack_ns=0.017585 hold_slack_ns=0.006093 ...
    placed_cells=29921 logic_cells=24886

The ECO read +18.2 ps of setup, repaired 14 slews up to 132.4 ps and then setup again:

.. code-block:: text

    eco: before setup +18.2 ps, hold -0.0 ps, slew 14 (14 on data nets) worst 132.4 ps of 110.0 ps, ...
    eco: after setup +13.3 ps, hold +3.9 ps, slew 0 (0 on data nets) worst 98.7 ps of 110.0 ps, ...

Sign-off read +17.6 ps of setup (lane 0, ``multiply_b_re[6]`` to ``partial_sum[0][14]``) and +6.1 ps of hold (``g_lane[0].u_lane/link[1]`` to ``u_renorm/result_data[50]``).

Run rhs-route-11 repeats this partition with setup repaired to 10 ps in the flow instead of 20 ps, to see what the margin costs in power.

Results
-------

===================================== =================== =================== ===================
Figure                                rhs-route-7 (1.1)   rhs-route-10        rhs-route-11
===================================== =================== =================== ===================
placed cells                          34,555              29,921              29,846
repair buffers, final database        8,960               4,325               4,255
power, workload, ``SS_EOL``           55.62 mW            55.81 mW            55.72 mW
clock tree                            1.886 mW            1.947 mW            1.950 mW
registers                             2.692 mW            2.810 mW            2.801 mW
buffers                               2.134 mW            2.050 mW            1.979 mW
combinational                         4.155 mW            4.252 mW            4.233 mW
SLVT cells                            398                 2,696               2,129
setup at ``SS_EOL``                   +18.6 ps            +17.6 ps            +19.3 ps
hold at FF                            +5.3 ps             +6.1 ps             +6.0 ps
===================================== =================== =================== ===================

The power groups come from ``scripts/report/power_groups.tcl`` on each run's sign-off power by instance; the SRAMs draw 44.75 mW in each. The final database of rhs-route-10 by class:

.. code-block:: text

    repair buffers: 4325 in build/dslash_rhs/final.odb
    repair buffers: class                        slew   hold   port      M2      M3      M4      M5      M6
    repair buffers: scan                          333     84      1    1277    2820     776      74       2
    repair buffers: reset                           7      2      1      79     152      81      84       9
    repair buffers: bank inputs                   679    158    116    1248    6428    1990    5112   14779
    repair buffers: bank read data                345      1      0    2314     926    3135     163     973
    repair buffers: broadcast                      55    116     67     573     827     683      83       0
    repair buffers: lanes                        1849     16      0    8706   15254    5853     469      71
    repair buffers: results                       265      1    105    1235    1726     994      52     110
    repair buffers: control                        83      0      2     598    1264     158     217     576

What is still missed
--------------------

The placed cells are 29,921, above the 28,800 aimed at, after three attempts (rhs-route-8, rhs-route-9 and this run). What remains is mostly slew repair on the lanes' own nets (1,849 buffers; the row select ``term_row[0]`` alone has 316 loads and 25 buffers in each lane), the write bus (679 slew and 158 hold buffers, with 116 port buffers on the fill inputs), the scan enable's tree (about 230 buffers for 2,720 flip-flops) and the read bus (345).

The power is 0.19 mW above release 1.1's, although the buffers draw less. The registers and the combinational cells draw more, and 2,696 cells are SLVT against 398 in release 1.1 and 465 in rhs-route-8: setup repair to 20 ps and the resize stage's driver sizing without the placer's buffers chose larger and faster cells. A setup margin of 10 ps in rhs-route-11 took 0.1 mW of it back.
