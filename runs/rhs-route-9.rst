Partition, area recovery, second attempt: placer's buffers dropped, margins by kind
===================================================================================

The second attempt at the partition's placed cells: ``make signoff`` in a fresh clone of commit 48ee60d with an empty build folder and 8 threads, stopped once the partition's final views were written. Over rhs-route-8 it adds what rhs-place-2 and rhs-route-7 found:

- the timing-driven placer's own buffers are dropped (``GPL_KEEP_OVERFLOW = 0``), and the resize stage buffers the legal placement;
- slews are repaired without margin on the placement estimate and with 10% in the global-route rounds (10% and 25% before), and the ECO keeps its 15%;
- the clock tree stage repairs hold to 20 ps at the SRAM inputs, 10 ps on other paths and 7 ps on scan paths within a leaf, the 5 ps floor plus each kind's move in rhs-route-7;
- setup is repaired to 20 ps in the flow and to 15 ps in the ECO.

``signoff run signoff/dslash_rhs.toml --only timing,power,placement,size`` on the final database:

.. code-block:: text

    PASS  slack        36 of 36 items passed, 88 s
    PASS  power        3 of 3 items passed, 210 s
    figures: ... cell_area_um2=4213.2 power_mw=55.745 period_ns=0.909 setup_slack_ns=0.007752 hold_slack_ns=0.00573 ...
    placed_cells=30341 logic_cells=24886

Results
-------

===================================== =================== =================== ===================
Figure                                rhs-route-7 (1.1)   rhs-route-8         rhs-route-9
===================================== =================== =================== ===================
placed cells                          34,555              30,980              30,341
repair buffers after global routing   8,960               5,408               4,647
repair buffers, final database        8,960               5,412               4,755
power, workload, ``SS_EOL``           55.62 mW            55.31 mW            55.74 mW
buffers' power                        2.13 mW             1.79 mW             2.05 mW
setup at ``SS_EOL``                   +18.6 ps            +8.3 ps             +7.8 ps
hold at FF                            +5.3 ps             +5.1 ps             +5.7 ps
===================================== =================== =================== ===================

The final database's buffers by class:

.. code-block:: text

    repair buffers: 4755 in c1_build/dslash_rhs/final.odb
    repair buffers: class                        slew   hold   port      M2      M3      M4      M5      M6
    repair buffers: scan                          343     86      1    1276    2748     763      82       1
    repair buffers: bank inputs                  1069    199    116    2097    6527    1609    5663   15417
    repair buffers: bank read data                335      3      0    1908     823    3181     169    1185
    repair buffers: broadcast                      55    116     67     422     789     816     109       0
    repair buffers: lanes                        1837     21      0    8632   15175    5920     500      63
    repair buffers: results                       263      1    105    1243    1750     946      44     111
    repair buffers: control                        86      0      2     519    1118     137     334     684

What failed
-----------

Setup ended at +7.8 ps, on a multiplier path of lane 1 (``multiply_b_re[3]`` to ``partial_sum[0][14]``). The ECO's extraction read +21.5 ps before the ECO, above its 15 ps margin, so it did not repair setup; its slew repair then put 108 cells on 10 nets up to 117.9 ps, and they slowed that path:

.. code-block:: text

    eco: before setup +21.5 ps, hold +3.8 ps, slew 10 (10 on data nets) worst 117.9 ps of 110.0 ps, ...
    eco: 108 cells added, 145 cells to legalize
    eco: after setup +7.8 ps, hold +5.3 ps, slew 0 (0 on data nets) worst 93.4 ps of 110.0 ps, ...

The ECO now reads setup and hold again after its slew repair (commit 73e83e9).

The power rose by 0.12 mW over release 1.1, and by 0.44 mW over rhs-route-8, although the buffers fell. Sign-off's power by instance puts the rise on larger and faster cells: 140 BUFx16f and 257 BUFx12f in RVT (none and 125 in rhs-route-8), and 233 BUFx3 and 75 BUFx12f in SLVT (33 and none), and the buffers' power went from 1.79 to 2.05 mW with 657 fewer buffers. They come from the setup repair to 20 ps and from the resize stage, which sized 1,402 cells up without the placer's buffers (285 in rhs-route-8). Run rhs-route-11 repairs setup to 10 ps in the flow instead.

Hold at FF is +5.7 ps, from ``fill_data[14]`` into its input register in both modes.
