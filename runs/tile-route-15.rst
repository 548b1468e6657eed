Top closed on the new partition, first attempt
==============================================

``make signoff`` in a fresh clone of commit 0bbb215 with an empty build folder and 8 threads, brought to commit 73e83e9 while the partition was routed (the ECO's second reading of setup and hold). It built the partition of rhs-route-10, its abstract and the top from synthesis, then ran ``signoff run`` at both levels. The top's flow is release 1.1's apart from the ECO's margins, which at the top repair as before (the ECO ran no setup repair). ``signoff run signoff/dslash_rhs.toml --record`` on the same partition, with its own ``--out``, gave SIGNOFF PASS with the record check left out:

.. code-block:: text

    figures: bench_cycles_per_result=72.03 synth_cells=27809 ... cell_area_um2=4225.3 wire_length_um=2.0501e+05 power_mw=55.813 period_ns=0.909 setup_slack_ns=0.017585 hold_slack_ns=0.006093 ...
    SIGNOFF PASS dslash_rhs: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``make signoff``'s own run at the partition failed only the record check, which compares with release 1.1's figures.

The top
-------

The clock follow-up read the new abstract (2,720 registers at a mean of 241.3 ps behind the pin) and left the partitions without delay buffers, from 8.7 ps before to 16.2 ps after the top's registers:

.. code-block:: text

    clock: u_rhs0 registers at 641.8 ps, the top's at 625.6 ps, 0 delay buffers
    clock: u_rhs1 registers at 616.9 ps, the top's at 625.6 ps, 0 delay buffers

The top's ECO repaired 46 slews, rerouted 785 nets and left seven AXI4-Lite nets on M2 in the 2.2 um between the south edge and ``u_rhs1``, up to 437 ps. Its slow-corner pass moved them to M6 and M7 at three times the width, and four stayed over the limit:

.. code-block:: text

    eco: before setup +13.0 ps, hold -1.4 ps, slew 46 (45 on data nets) worst 273.8 ps of 110.0 ps, ...
    eco: 270 cells added, 299 cells to legalize
    eco: after setup -24.3 ps, hold +5.1 ps, slew 7 (7 on data nets) worst 436.9 ps of 110.0 ps, ...
    eco at the slow corner: u_axi_regs/net15451 from M2 over 173.3 um
    eco at the slow corner: after setup +36.4 ps, 3 data pins over the slew limit

Sign-off at the top:

.. code-block:: text

    FAIL  electrical   7 of 13 items passed, 51 s
            fail slew/func/SS_EOL: 4 pins over; worst u_axi_regs/wire15220/A 0.1976 ns (at most 0.11), u_axi_regs/wire15206/A 0.1675 ns (at most 0.11)
    FAIL  clocks       9 of 13 items passed, 184 s
            fail port_skew/func/SS_EOL/ctrl_clk: 0.19008 ns (at most 0.0909), u_axi_regs/write_index[3]$_DFFE_PP_/CLK at 0.7412, mean 0.5511; 1 of 54 port registers over
            fail port_skew/func/SS_EOL/core_clk: 0.051661 ns (at most 0.04545), u_vector_distribution/site[2]$_SDFFE_PP0P_/CLK at 0.6064, mean 0.5547; 17 of 581 port registers over
    PASS  slack        36 of 36 items passed, 52 s

The rest of the top's sign-off passed, the record check among them, since its figures lie within 2% of release 1.1's. The levels check failed because the partition's own run in ``make signoff`` failed its record check:

.. code-block:: text

    FAIL  levels       0 of 1 items passed, 0 s
            fail dslash_rhs: build/signoff/dslash_rhs/report.json says FAIL
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=2561.5 wire_length_um=2.5449e+05 power_mw=247.07 period_ns=0.909 setup_slack_ns=0.036391 hold_slack_ns=0.00625 ...
    SIGNOFF FAIL dslash_tile (not signed off): 26 passed; failed: clocks, electrical, levels; not applicable: lock, frozen, antenna, rebuilt, faults

The top places 16,904 cells (17,024 in release 1.1) and the tile draws 247.07 mW (246.30 mW), 0.77 mW more from the four partitions of rhs-route-10 at 55.81 mW each. Setup is +36.4 ps at ``SS_EOL``, hold +6.3 ps at FF and the static IR drop 1.36%.

The top's repair buffers on its final database:

.. code-block:: text

    repair buffers: 6451 in build/dslash_tile/final.odb
    repair buffers: class                        slew   hold   port
    repair buffers: scan                          523    173     11
    repair buffers: axi                           532     99     62
    repair buffers: vector                         42    109    108
    repair buffers: link                           32    448    257
    repair buffers: result                        222      0    108
    repair buffers: fill                          459      0      0
    repair buffers: broadcast                     231      0      0

Diagnosis
---------

Only the partition's abstract and layout changed for the top, yet its placement, tree and routes came out differently. In release 1.1 one AXI4-Lite net ran below ``u_rhs1``, and the global-route stage's guide lift kept it on M6 (the README's weaknesses). Here the ECO's incremental route put seven of them there, and the slow-corner pass cannot bring a 170 um run in that strip under 110 ps. The strip should take no signal route at all: a routing blockage on M2 to M5 below the lower partitions would send those nets over the partitions on M7 or through the channels. The two port-skew misses are the useful-skew buffers ahead of the vector distribution's counters, which now land 51.7 ps after the mean, and an AXI write index register on a late branch of the control tree.

After sign-off ``make signoff`` went on to the hand-off and the project's scripts, and ended ``signoff: some steps failed``, for the two sign-off runs alone. Every script passed:

.. code-block:: text

    four-state: PASS
    scan-shift: dslash_rhs PASS, all 2 chains
    clock layers: PASS dslash_rhs clock length above the leaf level on M5 and M6: 95.82% of 3579.57 um, at least 90.0%
    clock layers: PASS dslash_tile clock length above the leaf level on M6 and M7: 91.25% of 4489.94 um, at least 90.0%
    vt share: PASS dslash_rhs SLVT share 3.76%, at most 32%
    vt share: PASS dslash_tile SLVT share 3.13%, at most 32%
    flat timing: PASS dslash_tile flat setup at the slow corner, worst slack 13.4 ps
    flat timing: PASS dslash_tile flat hold at the fast corner, worst slack 6.1 ps

The hand-off was written and read back, and ``make test-handoff`` saw each broken view fail. The partition of this run is superseded by rhs-route-12, and the top is to be closed again on that partition.

.. image:: pictures/tile-route-15.png
   :width: 60%
