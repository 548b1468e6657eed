Top on the partition of rhs-route-14, control register moved off its clock gate
===============================================================================

The top was laid out from its clock-tree stage to its final views with 8 threads on the partition of rhs-route-14, on tile-route-16's synthesis, floorplan and placement (their inputs did not change). The clock-tree stage ran with commit f9083f6: control registers behind wire buffers move to a near leaf (d979ead), and wire buffers stay where the wire repair put them. The ECO stage then got a hold pass in shift mode (commit 5018817), run by hand on this run's ECO database and followed by the final stage. Sign-off at the top fails on one register that the clock-tree stage had taken off its clock gate, in its equivalence, RTL and gate-level checks, so this run is not signed off. The other checks that finished pass.

A fresh clone at f9083f6 with an empty build folder ran ``make signoff`` beside this run until it was stopped at the top's global route, so that this run could finish in the session. It reproduced the partition exactly (the same final database and netlist, LEF, Liberty views and insertion files), the top's synthesis netlist and the top's clock-tree log. Later in the session a make call with another thread count rebuilt the partition's stages up to placement in this run's build folder, which changes their input records. Those stages were put back from the fresh clone's identical build, and the partition's final views, which every figure here comes from, were not touched.

Clock tree
----------

.. code-block:: text

    ctrl clock: 5 control registers moved to a near leaf, 2 wire buffers removed
    ctrl clock: divider fed from u_left_return/delaynet_10_core_clk at 448.2 ps, control registers at 678.2 ps, core registers at 671.5 ps
    clock drivers: round 2, worst clock net 49.9 ps on sram_clock_net_1_1, 0 nets over 50.0 ps, 0 drivers sized up
    clock spread: core_clk 3353 registers at a mean of 671.8 ps, earliest 631.6 ps, latest 709.5 ps
    clock spread: ctrl_clk 75 registers at a mean of 678.9 ps, earliest 656.0 ps, latest 713.2 ps at u_axi_regs/write_index[1]

With d979ead alone, the move step also took the wire buffer ``u_axi_regs/wire12837`` to its two registers, which left 85 um of wire on the BUFx24 that drives ``clknet_2_2_0_ctrl_clk_regs`` and 66 ps of clock transition at the slow corner on the estimate. Left halfway along its wire (f9083f6), every clock net of the stage reads 50 ps or less.

One of the five moved registers, ``u_axi_regs/write_strobe``, stood behind a wire buffer of the branch below the clock gate ``u_axi_regs/_544_``, and the step hung it on the ungated control tree. That register then loads at every control edge. The layout below carries this fault, and sign-off found it.

Routing and ECO
---------------

Global routing took 20 minutes with no overflow, and left no slew violation on the global routes. Detailed routing took 66 minutes beside the fresh-clone run, from 6,215 violations after its first pass to none. The ECO read -44.5 ps of setup in its two-corner session, which is the control paths' mixed latency that its own comments describe, repaired 34 slews and rerouted 475 nets in 77 minutes (the first attempt stopped on ``DRT-1231``). The slow-corner pass then read the paths alone:

.. code-block:: text

    eco: after setup -47.6 ps, hold +4.9 ps, slew 0 (0 on data nets) worst 102.2 ps of 110.0 ps
    eco at the slow corner: before setup +3.7 ps, 0 data pins over the slew limit
    eco at the slow corner: nothing to repair, the database is written unchanged

A sign-off run of the timing and clock groups on these final views (``signoff run --only clocks,electrical,slack`` with its own ``--out``) passed the slews at ``SS_EOL`` and the port skew of both clocks, so the three pending rows of tile-route-15 were removed. It failed hold in shift mode at FF by 0.8 and 0.6 ps, on ``axi_awaddr[5]`` and ``axi_awaddr[7]`` into ``u_axi_regs/write_index[3]`` and ``[5]``. The ECO's new hold pass reads the shift constraints at the fast corner with the scan controls free, which gave sign-off's figures on the four worst paths, and swaps cells on each short path to RVT:

.. code-block:: text

    eco hold: before hold -0.8 ps in shift mode at FF
    eco hold: u_axi_regs/wire12946 from BUFx4f_ASAP7_75t_L to BUFx4f_ASAP7_75t_R for u_axi_regs/write_index[3]$_DFFE_PP_/D at -0.8 ps
    eco hold: 4 cells swapped, hold -0.8 ps before and +2.5 ps after, margin 2.0 ps

Those paths had 275 ps of setup at ``SS_EOL``. The pass was run once by hand on the ECO database of this run and the final stage was run after it; ``make eco-dslash_tile`` runs it as part of the stage from commit 5018817 on.

A trial of the slow-corner pass with a 25 ps trigger, to cover the flat setup miss below, made five threshold swaps and read +2.8 ps afterwards, so it was stopped and is not in the flow.

Sign-off
--------

The partition, ``signoff run signoff/dslash_rhs.toml`` at commit f9083f6 on rhs-route-14's final views, gives SIGNOFF PASS (29 passed), with rhs-route-14's figures: setup +28.3 ps at ``SS_EOL``, hold +6.1 ps at FF, 55.36 mW and 29,566 placed cells.

The top, ``signoff run signoff/dslash_tile.toml --record``:

.. code-block:: text

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    FAIL  equiv        5 of 6 items passed
            fail registers: 1 of 3428 registers' next states differ from the synthesised netlist: u_axi_regs.write_strobe
    FAIL  gatesim      23 of 24 items passed
            fail final/test=registers,core_reset_response: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: [1485]
              FAIL dslash_tile_tb: SWEEP_COUNT, address after data: register 0x10 reads 00000005, expected 00000006

The rtl check fails on the same register (1 of 3,433 registers' next states differ from the RTL). Every other group passed: lock, size, structure, parasitics, design, placement, corners, crossings, grid, bench, constrained, exceptions, sdc, coverage, power, macros, lvs, ir, routing, drc, levels, goals and mutants (28 of 30 and 19 of 20, survivors 3, 18 and 105). Setup at ``SS_EOL`` is +3.7 ps, hold +2.5 ps (shift mode at FF), and the tile draws 245.27 mW in the workload, each partition counted at the 55.36 mW of its own run. The drc check took 59 minutes. The run's verdict line:

.. code-block:: text

    figures: ... cell_area_um2=2652.1 wire_length_um=2.5481e+05 power_mw=245.27 period_ns=0.909 setup_slack_ns=0.00366 hold_slack_ns=0.002482 ...
    SIGNOFF FAIL dslash_tile (not signed off): 26 passed; failed: gatesim, equiv, rtl; not applicable: frozen, antenna, rebuilt, faults, record

``--record`` wrote this run's figures to ``runs/signoff.csv``. They were not committed, since the run is not signed off, and the file keeps release 1.1's top figures. The top places 18,003 cells (``make vt-share``), against 17,024 in release 1.1 and the 15,600 aimed at.

All three failures are the moved ``write_strobe``: in the bench a write whose data comes before its address loses its strobe. Commit a807ec7 lets a register move only to a leaf below the same clock gate, and only for ``ctrl_clk`` registers. Its clock-tree stage on this run's placement moved four registers, all on the ungated tree, and left ``write_strobe`` behind its gate:

.. code-block:: text

    ctrl clock: 4 control registers moved to a near leaf, 0 wire buffers removed
    clock spread: ctrl_clk 75 registers at a mean of 662.6 ps, earliest 638.6 ps at u_axi_regs/start_request$_SDFF_PN0_/CLK,
      latest 763.2 ps at u_axi_regs/write_strobe$_DFFE_PP_/CLK

``write_strobe`` stands at (193.9, 191.2) um and its gate ``u_axi_regs/_544_`` at (203.2, 275.7) um, with the gate's other registers at 319 to 343 um. Its clock goes up to the gate's leaf buffer at (211.7, 319.1) um and back down through three wire buffers, 100.6 ps after the control registers' mean on the estimate, over the 90.9 ps of port skew allowed. A register behind a wire buffer with no leaf of its own gate within 30 um is now fed from the net of its gate's first tree buffer through a buffer beside it (commit d1af479). In the clock-tree stage on this run's placement:

.. code-block:: text

    ctrl clock: u_axi_regs/write_strobe$_DFFE_PP_ fed from clkbuf_0_u_axi_regs\/_280_ through a buffer beside it
    clock spread: ctrl_clk 75 registers at a mean of 663.2 ps, earliest 638.6 ps at u_axi_regs/start_request$_SDFF_PN0_/CLK,
      latest 694.8 ps at u_axi_regs/write_data[4]$_DFFE_PP_/CLK

These are placement estimates, and no routed top has the change yet.

Project scripts
---------------

.. code-block:: text

    clock slew: PASS dslash_rhs worst clock pin 51.4 ps at sram_clock_buffer_1_3/Y (rise), 4011 pins and 424 clock nets judged, none over 60 ps
    clock slew: PASS dslash_tile worst clock pin 52.6 ps at clkbuf_leaf_29_core_clk_regs/A (rise), 5132 pins and 577 clock nets judged, none over 60 ps
    clock layers: PASS dslash_rhs clock length above the leaf level on M5 and M6: 93.85% of 3774.18 um, at least 90.0%
    clock layers: PASS dslash_tile clock length above the leaf level on M6 and M7: 91.40% of 4815.76 um, at least 90.0%
    vt share: PASS dslash_rhs SLVT share 0.95%, at most 32%
    vt share: PASS dslash_tile SLVT share 4.68%, at most 32%
    flat timing: FAIL dslash_tile flat setup at the slow corner, worst slack -11.3 ps
    flat timing: PASS dslash_tile flat hold at the fast corner, worst slack 1.7 ps
    four-state: PASS
    scan-shift: dslash_rhs PASS, all 2 chains
    scan-shift: dslash_tile PASS, all 10 chains

The clock-slew, clock-layer and SLVT figures were taken before the hold pass, which changed only four data buffers' threshold. The scan shift ran as ``tests/scan_shift/run.sh --final`` on the final netlists, because ``make scan-shift-final`` would first rebuild the top from the clock-tree stage of commit a807ec7. Flat setup fails on ``vec_data[105]`` into ``u_vector_distribution/site[15]``. The top alone reads that path at about +3.7 ps, and flat timing takes its port reference register from the partitions' registers as well, ``u_rhs0/g_lane[0].u_lane/acc_im[0][88]`` at 659.7 ps against the top's registers' mean of 647.6 ps, because ``u_rhs0`` and ``u_rhs3`` came 15 ps after the top's registers in the clock-tree stage. The data path is 424 ps of buffered decode from the vector tag to the site counters, which the ECO's setup repair could not shorten. Flat hold is +1.7 ps, from ``u_rhs3/u_renorm/result_data[96]`` into ``u_left_return``.

The hand-off was not written for this run.

.. image:: pictures/tile-route-17.png
   :width: 60%
