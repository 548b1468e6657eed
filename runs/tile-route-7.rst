Closing run from a fresh clone, stopped at the top's ECO
========================================================

``make signoff`` with 8 threads on a fresh clone with an empty build folder (``build/`` a new link under the cache), started at commit 2be0f49 at 21:08. Both levels were built from synthesis. The clone was moved forward five times, each time between stages, and ``make`` redid only the stages whose inputs had changed:

- to 30d5044 during the partition's placement (the top's useful-skew step on the completed flags, and one copy of the guide procedure)
- to 5b30399 during the partition's detailed route (the widened trunk guides)
- to 7476b27 during the top's detailed route (the clock-layer report lists its ten worst nets)
- to 18b848b after the top's first ECO stopped, and to 8e5b730 after the second, with ``make signoff`` started again in the same folder each time

No partition stage saw a changed input, and the partition's final netlist equals rhs-route-6's. Every top stage ran with the flow of 8e5b730. The run stopped for the third time in the top's ECO stage, on 28 routing shorts, so the top has no final database, no ``signoff run`` and none of the project's scripts on a final database.

Changes since tile-eco-2
------------------------

- **Completed flags behind the useful-skew step.** Flat setup's eight failing endpoints in tile-eco-2 were ``u_vector_distribution/completed[0..3]`` and a clock gate's enable. The flags were clocked at 515.5 ps against a reference register at 611.5 ps, and every path that starts at them had 561 ps or more at ``SS_EOL`` (an OpenSTA run on tile-eco-2's routed database). The clock-tree stage now puts them behind the two buffers that the tag counters already had. At global route the flow's worst setup path, with both corners loaded, moved from -24.9 ps (``completed[3]``, tile-route-6) to -6.2 ps (``plane[7]``).
- **Widened trunk guides.** In tile-eco-2 most of the trunk length below M6 lay in vertical M5 and M3 runs under M7 guides one routing cell wide (44.1 um on ``clknet_3_3__leaf_core_clk_regs`` alone). The M7 straps (two of 0.544 um in each 2.7 um) leave 4,352 of the 8,168 M7 tracks free. The long M7 guides of the worst nets held one free track or none, and those with nine free tracks were routed on M7 (a script on tile-eco-2's global-route database). The global-route stage now widens every trunk guide on M6 and M7 by one cell on each side, 980 segments over 5,600.8 um in this run, which leaves 13 to 16 free tracks in each.
- **Guides narrowed before the ECO.** ``flow/dslash_tile/eco_before.tcl`` narrows the widened guides to one cell before the ECO, since the ECO changes no trunk net (see below).

Global and detailed route
-------------------------

.. code-block:: text

    clock guides: 30 of 220 trunk nets had 99 guide segments below M6 over 485.1 um, lifted to M6 and M7
    clock guides: 980 trunk guide segments on M6 and M7 over 5600.8 um widened by a cell on each side
    data guides: 2 signal nets had segments over 120 um on M2 or M3, 343.1 um lifted

The detailed route took 51 minutes (24.5 GB) and ended with no violation. The clock-layer report on the routed database, before the ECO, gives the layer table below. The report then stopped, as it must, because that database has no extraction, so the share is not a result of ``make clock-layers`` on a final database.

.. list-table::
   :header-rows: 1

   * - Clock above the leaf level, top
     - tile-eco-2 (final)
     - tile-route-7 (routed)
   * - M2 / M3 / M4 / M5, um
     - 93.3 / 139.0 / 106.1 / 302.9
     - 71.4 / 108.0 / 82.5 / 219.3
   * - M6 / M7, um
     - 2,350.1 / 2,204.1
     - 2,390.0 / 2,227.8
   * - share on M6 and M7
     - 87.66% of 5,195.5 um
     - 90.56% of 5,099.0 um
   * - worst net off M6 and M7
     - 44.1 um
     - 12.7 um

The ten worst nets of the routed database:

.. code-block:: text

    clock layers: nets with the most length off M6 and M7, um
    clock layers:      12.71  clknet_0_u_right_return\/_221_
    clock layers:      12.23  net13556
    clock layers:       8.59  clknet_3_7__leaf_core_clk_regs
    clock layers:       7.90  clknet_0_u_result_collection\/g_fifo\[0\].u_fifo\/_463_
    clock layers:       7.83  clknet_0_u_right_return\/_220_
    clock layers:       7.79  clknet_0_u_result_collection\/g_fifo\[1\].u_fifo\/_462_
    clock layers:       7.74  clknet_0_u_result_collection\/g_fifo\[0\].u_fifo\/_462_
    clock layers:       7.66  clknet_0_u_left_return\/_220_
    clock layers:       7.61  clknet_1_0__leaf_u_link_prefetch\/_2507_
    clock layers:       7.23  clknet_1_0_0_core_clk_regs

In tile-eco-2 the same list started at 44.1, 28.8, 24.9 and 23.4 um (``clknet_3_3__leaf_core_clk_regs``, ``delaynet_20_core_clk``, ``u_axi_regs/net13574``, ``clknet_leaf_1_core_clk``).

The ECO stage
-------------

The two-corner ECO read the routed top as ``eco: before setup -6.0 ps, hold -19.0 ps, slew 2 (2 on data nets) worst 168.1 ps``, added 42 cells and changed 174 nets (tile-route-6: +1.8 ps, -11.5 ps, 37 cells, 186 nets). It stopped three times:

1. ``[ERROR DRT-0218] Guide is not connected to design`` for 124 clock nets, at the start of its detailed route. The incremental global router takes the database's guides back as its routes, and the three-cell guides came back disconnected. The fix is ``eco_before.tcl``, which narrows the widened guides before the ECO. A detailed route of the routed top with no change read every guide after it.
2. The same error for 47 nets. The first ``eco_before.tcl`` judged a guide's axis from the box's shape, and a short segment is as long as it is wide once widened. The second takes the axis from the wire layer's direction, narrowed all 2,940 widened guides (980 segments and their 1,960 end cells), and stops if a clock guide on M6 or M7 stays wider than a cell.
3. ``eco: detailed route took 22 min in 2 runs, 28 violations`` and ``[ERROR FLW-0070] eco: the route left 28 violations or unrouted nets``. One pin had no access point after the first run (``u_right_stage/fill_data_out[18]$_DFFE_PP_/SE``), so its net lost its wires and the router ran again. The second run stayed at 28 violations over its last iterations. All 28 are shorts: 9 between ``net22105``, a changed net, and ``net10861`` or ``net10917`` on M4 at y = 184.27 um, 6 between ``net13525`` and ``u_left_return/net21319``, 5 between ``rhs_result_data[385]`` and ``[391]``, and 8 along the south edge near x = 171 um on M2 and M3, among them ``axi_bready`` and ``axi_awaddr[7]``. All lie in the channels: the M4 shorts in the horizontal channel between ``u_rhs0`` and ``u_rhs3`` (y from 177.1 to 187.1 um), and the others at the foot of the vertical channel between ``u_rhs0`` and ``u_rhs1``, beside the 98 AXI and control pins on the south edge, where the ECO's hold buffers go. The ECO started from hold -19.0 ps here, against -11.5 ps in tile-route-6. The cause was not found in this session. tile-route-6's ECO routed 186 changed nets in one run with no violation.

The ECO stage stops on any violation left, and ``flow/common/eco.tcl`` serves both levels, so a further repair pass there would rebuild the partition's ECO and, through its abstract, every top stage.

Partition
---------

The partition's stages repeated rhs-route-6 (same final netlist). ``signoff run signoff/dslash_rhs.toml --release -j 4`` on this run's partition gave:

.. code-block:: text

    PASS  record       15 of 15 items passed, 0 s
    figures: bench_cycles_per_result=72.03 synth_cells=27809 die_area_um2=29057 core_area_um2=27598 cell_area_um2=4437.1
      wire_length_um=2.6022e+05 power_mw=55.621 period_ns=0.909 setup_slack_ns=0.018632 hold_slack_ns=0.005305 ...
    SIGNOFF PASS dslash_rhs: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

(``lock`` is not applicable in a clone outside the project's folder, since the command has nothing to compare with there.)

Not done
--------

The top has no final database in this run, so there is no sign-off, flat timing, four-state, scan shift, clock-layer result on extracted parasitics, hand-off or release run for it. The useful-skew step's effect on flat setup is measured only at global route. The saved stages of this run end at the top's detailed route, so a fix to the ECO stage can resume from there. The layout picture, ``runs/pictures/tile-route-7.png``, is of the routed top before the ECO.
