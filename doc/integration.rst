Integration notes
=================

The tile ``dslash_tile`` is an L-shaped block that you place 48 times on the chip, each time with its notch around one router. It contains four copies of the partition ``dslash_rhs`` and the hub between them, and it takes clock, resets, scan and power from you. The formats, rules and registers are in the Interface page, and the units, floorplan and derivations in the Specification. Each figure below names the run that measured it. The figures come from tile-route-20, the present layout: the partition of rhs-route-14 and the top built on it with the mended RTL, from synthesis to placement in tile-route-19 and from the clock tree on in tile-route-20. Release 1.1 (tile-route-14, commit 367ae9d) is the last release, and the Releases table of the README lists it.

The present layout is not signed off. The sign-off checks of both levels pass on it, and so do the project's own scripts on its final databases except flat timing: flat setup across the hierarchy misses by 11.7 ps at ``SS_EOL``, on ``res_ready`` into the result collection's site counter, and flat hold is +1.4 ps at FF.

Outline and pins
----------------

=============================== ======================================== ============
Item                            As built                                 Run
=============================== ======================================== ============
bounding box                    522.72 x 365.04 um (190,814 um2)         tile-route-20
core                            518.4 x 360.72 um, 2.16 um margin        tile-route-20
notch                           172.8 x 144.72 um (25,008 um2)           tile-route-20
notch corner                    (349.92, 220.32) um                      tile-route-20
area of the L                   165,806 um2                              tile-route-20
partition outline               166.08 x 174.96 um (29,057 um2)          tile-route-20
channels between partitions     10 um                                    tile-route-20
cells placed by the top         18,332, 7,732 of them repair buffers     tile-route-20
cells placed by a partition     29,566, 24,886 of them logic cells       rhs-route-14 
=============================== ======================================== ============

Coordinates are counted from the lower left corner of the box. You place the tile with the router in the notch, abutting the notch's west edge (x = 349.92 um) and south edge (y = 220.32 um). The four partitions fill the lower row and the upper left slot, and the hub fills the upper middle slot and the 43.2 um strip between the lower right partition and the notch.

The link (``lnk_``) and vector (``vec_``) ports are on the notch's west edge, on M4, and the credits (``crd_``) and results (``res_``) on the notch's south edge, on M5. Both rows of pins have a pitch of 0.192 um and start 4 um from the notch's corner, in the order of the table below, which is the router's pin order. The AXI4-Lite port is on the south edge at the mouth of the left vertical channel, and ``core_clk``, both resets, ``ctrl_phase`` and the scan ports at the mouth of the right one, all on M5 at a pitch of 0.096 um. Each row of the table runs from the lowest bit to the highest, and the rows of an edge are in order along it. The table was read from tile-route-20's final database by ``make pin-table``, and it is the same as tile-route-8's, because the floorplan stage places the pins and no later run changed them.

.. include:: pin_table.rst

The tile uses M1 to M7 for signals and its own straps, and M8 and M9 for its power mesh only. The hand-off LEF leaves the notch free on every layer, so the router's cells and wires may use it.

Clock
-----

You supply ``core_clk`` at 1.1 GHz (909 ps), or at up to 100 MHz for scan shift. The tile makes ``ctrl_clk`` itself with a clock gate that passes every second edge, and marks those edges on ``ctrl_phase``, which is timed on ``core_clk``. Your AXI4-Lite master must use the same edges. Clock it from ``core_clk`` and act only in cycles that ``ctrl_phase`` marks, or derive its clock from ``core_clk`` with ``ctrl_phase`` as the enable.

The port budgets count from the mean clock arrival at the tile's port registers, so that mean is the insertion that your clock tree must balance the router's registers against. Sign-off measured it behind the ``core_clk`` port of tile-route-20.

============ ============== ============== ====================== ===================================
Corner       core_clk mean  ctrl_clk mean  spread, core / control Liberty clock tree path, min / max
============ ============== ============== ====================== ===================================
``SS_EOL``   631.5 ps       623.5 ps       41.5 / 61.5 ps         538.9 / 680.9 ps
TT           441.1 ps       432.2 ps       29.7 / 46.7 ps         373.8 / 475.0 ps
FF           356.4 ps       346.4 ps       24.5 / 40.8 ps         299.7 / 384.8 ps
============ ============== ============== ====================== ===================================

The spread is the largest distance of a port register from its clock's mean, against a limit of 45.45 ps for ``core_clk`` and 90.9 ps for ``ctrl_clk`` (5% of each period). The last column is the rising-edge ``min_clock_tree_path`` and ``max_clock_tree_path`` of the hand-off Liberty views. If you time the tile from those views, their arcs already hold the insertion.

Port budgets
------------

A budget is the time that the path outside the tile may take, counted from the mean clock arrival in the table above. It includes your clock skew to the router's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Input, max
     - Output, max
     - Clock
   * - ``lnk_``, ``vec_valid``, ``vec_data``, ``res_ready``
     - 360 ps
     -
     - ``core_clk``, 909 ps
   * - ``crd_``, ``vec_ready``, ``res_valid``, ``res_data``, ``ctrl_phase``
     -
     - 360 ps
     - ``core_clk``
   * - ``axi_``
     - 1,000 ps
     - 1,000 ps
     - control edges, 1,818 ps
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - 360 ps
     - 360 ps
     - ``core_clk``, 10 ns in shift
   * - ``core_rst_n``, ``ctrl_rst_n``
     - 360 ps
     -
     - ``core_clk`` at the pin

Every minimum input and output delay is 0 ps. The reset budget counts from the clock edge at the ``core_clk`` pin, and the path from a reset pin to its synchronizer's first stage is held within one core period, with no hold requirement. In func mode ``scan_en`` and ``scan_mode`` are held at 0 and ``scan_in`` and ``scan_out`` are not timed, so the scan budgets apply in shift mode. Inside the tile, tile-route-20 meets every budget at sign-off, with +26.3 ps on the worst path (``vec_data[104]`` to ``u_vector_distribution/fill_open``) at ``SS_EOL``, and +24.2 ps timed flat with the partitions. The hand-off's timing reports give the worst paths of every corner and mode.

Power and IR drop
-----------------

The tile draws 245.59 mW at ``SS_EOL`` in the sign-off workload (two output planes at full rate, 47.8 us), which is 390 mA at 0.63 V (tile-route-20). Of this, 221.4 mW is in the four partitions, at 55.36 mW each from their own workload run, and 24.2 mW in the hub, its four link SRAMs included (23.8 mW in release 1.1). The SRAM figures are estimates, because the kit gives the SRAMs no power model. Sign-off takes 2.5 mW for each of the partitions' 32 ``fakeram_256x128`` and 1.5 mW for each of the top's four ``fakeram_256x64``.

The static IR-drop limit is 2% of the supply on each rail. It is split between the levels, because their drops add. A partition may lose 0.6%, fed at its M6 supply pins, and the top 1.4%, fed at the bumps with each partition loaded at its pins.

============ ============================ ============================ ======== =============
Level        VDD                          VSS                          Limit    Run
============ ============================ ============================ ======== =============
partition    0.26% (1.63 mV)              0.29% (1.80 mV)              0.6%     rhs-route-14
top          1.27% (7.97 mV)              1.35% (8.52 mV)              1.4%     tile-route-20
together     1.53%                        1.64%                        2%
============ ============================ ============================ ======== =============

Bumps
-----

The tile is fed from VDD and VSS bumps on a 50 um grid. The bump in column i and row j, counted from 0 at the lower left corner of the box, is centered at (25 + 50i, 25 + 50j) um. It is VDD when i + j is even and VSS when it is odd. The nine grid points in the notch have no bump, which leaves 61 bumps, 31 VDD and 30 VSS, at about 12.5 mA for each VDD bump and 13.0 mA for each VSS bump in the workload above. Each bump lands on an M9 pad 16 um square. The IR drop above was taken with each rail fed at five points along each of its M9 straps under each pad, 465 points for VDD and 450 for VSS (tile-route-20).

========== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
y (um)     25    75    125   175   225   275   325   375   425   475
========== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
325        VDD   VSS   VDD   VSS   VDD   VSS   VDD   notch notch notch
275        VSS   VDD   VSS   VDD   VSS   VDD   VSS   notch notch notch
225        VDD   VSS   VDD   VSS   VDD   VSS   VDD   notch notch notch
175        VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD
125        VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS
75         VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD
25         VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS   VDD   VSS
========== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

The columns give x in um. ``make bump-sources`` writes the feed points from the top's floorplan database, and ``make check-bump-sources`` fails if the committed list no longer matches the grid.

Reset sequence
--------------

Both resets are active low, asserted and released through two-stage synchronizers on ``core_clk``. The Interface page, section Resets, gives what each one clears.

================ ===============================
Reset            Minimum low time
================ ===============================
``core_rst_n``   4 ``core_clk`` cycles
``ctrl_rst_n``   4 ``core_clk`` cycles
================ ===============================

At power-up both resets must be low together for at least their minimum time. Only ``ctrl_rst_n`` clears the register file, the AXI4-Lite handshake registers and the START request, so a power-up with ``core_rst_n`` alone leaves them at random.

``core_clk`` must run while a reset is low. The control domain stays in reset until two control edges have passed after its synchronizer releases, even when a core reset has stopped ``ctrl_clk``.

After a core reset, with or without the control reset:

1. ``crd_link_up`` stays low for 1,024 cycles after the tile leaves reset. In that time the router must clear its credit count and drain its vector and link queues into the tile, which discards them.
2. When ``crd_link_up`` rises, the tile returns its 256 credits, one per cycle.
3. Software writes ``SWEEP_PLANES`` and ``SWEEP_COUNT`` if they must change, and then START. The router then sends the sweep's vectors and links from their first words.

A control reset alone keeps a run going with the values copied at its START, and clears the register file. A core reset alone keeps the register file and ends the run, so the streams restart at a sweep start.

Router rules and throughput
---------------------------

- Send a link flit only while you hold a credit, and at most three flits in any four cycles.
- Send every word of plane p, for all four right-hand sides, before any word of plane p + 1.
- Hold ``res_ready`` low as long as you need. The tile stops starting sites and loses no result.

With a vector source that sends a word per cycle when allowed, a link source at the rate rule with a 900-cycle round trip and ``res_ready`` held at 1, the tile gives one result per right-hand side every 72.03 cycles over two output planes, against the limit of 75.78 cycles (the workload run of ``signoff run`` at both levels, tile-route-20).

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff`` from the final databases, copies the reports of each level's closing ``signoff run`` beside them, reads every view back and lists each file in ``manifest.csv``. It never starts the flow, so you run it after ``make final-dslash_tile`` and both sign-off runs, as ``make signoff`` does. A missing database, view or report fails it, and ``make test-handoff`` shows each read-back failing on a broken view. The hand-off of tile-route-14 was written by ``make signoff`` from a clone at commit 367ae9d (brought during the run to commit b66e919, which changes no input of a stage) and copies the reports of that run's ``signoff run`` at each level, which gave SIGNOFF PASS at both.

.. list-table::
   :header-rows: 1

   * - File
     - Use
   * - ``LEVEL/LEVEL.lef``
     - Abstract, for floorplanning and routing the chip
   * - ``LEVEL/LEVEL_SS_EOL.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model at each corner, for chip timing with the tile as a block
   * - ``LEVEL/LEVEL.gds``
     - Layout, for the chip's GDS merge. The SRAMs are empty cells, because the kit ships only their abstracts.
   * - ``LEVEL/LEVEL.v``
     - Final netlist without fill and tap cells, for flat timing and gate-level runs
   * - ``LEVEL/LEVEL.spef``
     - Parasitics extracted by the flow, for flat timing with the netlist
   * - ``LEVEL/LEVEL_func.sdc``, ``_shift.sdc``
     - Constraints of each mode, for flat timing of the netlist
   * - ``reports/LEVEL/``
     - The sign-off run's ``report.json``, its timing summary and worst paths for each mode and corner, and the IR drop of each rail
   * - ``readback/``
     - Logs of the read-backs
   * - ``manifest.csv``
     - Every file with its level, view, mode, corner, SHA-256 and the commit that wrote it, marked ``-dirty`` for a checkout with changes

LEVEL is ``dslash_tile`` or ``dslash_rhs``. For chip-level work you need only the tile's views. The partition's views are there for flat timing and for the GDS merge, and they are the ones that the top was built with.

The constraints are those of the sign-off modes, read on the final database and written out with every object and value resolved. Each port delay names as its reference pin the clock pin of the register nearest the mean clock arrival, so the files apply to the handed-off netlist only. The top's Liberty views come from the func constraints. They carry no ``ctrl_clk``, because ``write_timing_model`` writes arcs only against clocks of ports, so the AXI4-Lite arcs are against the rising edge of ``core_clk``, which is also the control clock's rising edge, and you apply the control period and phase from ``ctrl_phase``. The scan ports and the reserved, unread and constant bits have no arcs. You time scan shift from the netlist, the SPEF and the shift constraints.

To time the netlist and SPEF flat you also need the end-of-life cell views, which are built from the installed kit and never copied into the repository. In a checkout of this repository, with ``FLOW_HOME`` set to the installed flow, ``make kit`` runs the kit set-up script, which scales the kit's SS Liberty delays and output transitions by 1.06 into ``build/kit/SS_EOL/`` and writes the transition limits (60 ps on clocks, 110 ps on data) and the clock layers of each level. The ``SS_EOL`` hand-off views were timed with those views, and the TT and FF views with the kit's own.

Each read-back must print its PASS line. A fresh OpenROAD session reads the kit's technology LEF, the level's LEF and its three Liberty views, checks that the LEF's pins and every view's pins and arcs agree, places the block as a macro in a small floorplan and times it against the mode's constraints. At the top it also checks that no obstruction or pin lies in the notch. KLayout counts the instances of each cell in the GDS against each level's netlist. The worst slacks that a read-back prints count port delays from the clock port, not from the reference register, so they lie below sign-off's by about the clock insertion. The timing figures of record are those in ``reports/``.

Known weaknesses
----------------

- Margins are thin (tile-route-20). Hold at FF is +7.0 ps at the top (from the control register file into the sweep sequencer) and +6.1 ps in the partition, and across the hierarchy +4.3 ps (from a partition's result output into the right return stage). Setup at ``SS_EOL`` is +26.3 ps at the top and +28.3 ps in the partition. The ``core_clk`` port registers spread 41.5 ps from their mean against 45.45 ps.
- The top's clock above the leaf level has 91.46% of its 5,233 um on M6 and M7 (tile-route-20), against the 90% that the Specification asks for. It gets there because the global-route stage widens the trunk's guides and puts their ends on the other clock layer, and the ECO narrows them again before its own route. Most of the rest is the short wires at the pins' via stacks.
- No horizontal layer crosses a partition, and every routing layer is blocked in the 2.2 um between the south edge and the lower partitions. A net from one channel to another goes up one, along the hub and down the other; the top's clock-tree stage gives a net whose pins all lie beside a partition two buffers at the hub's edge for it (one net, of the scan enable, in tile-route-18, and none in tile-route-19 and tile-route-20).
- The SRAMs have typical-only timing views and no power model. Their paths carry a 10% derate instead of 5%, and their power and the IR drop are estimates.
- At the top 2 of 30 mutants and 1 of 20 in control logic survive, and in the partition 2 of 30 and 5 of 20 (tile-route-20 and rhs-route-14). The Verification page gives the reason for each from the RTL, which is an argument and not a proof.
- The hand-off LEF's SIZE is the bounding box of the L, because LEF has no other form and the kit has no OVERLAP layer. A placer that checks overlaps by SIZE alone reports the router as overlapping the tile.

Some checks were not made. The IR drop is static only, and neither dynamic drop nor current density was analyzed. The DRC deck ran on 393 of the top's 1,961 windows and 62 of the partition's 306, and the kit has no antenna rules. LVS traced the metal to the cells' pins, because the kit has no LVS deck, and extracted no device.
