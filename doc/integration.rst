Integration notes
=================

These notes are for the team that places the tile beside its router 48 times and feeds it clock, reset and power. The formats, rules and registers are in the Interface page, and the units, sizes and floorplan in the Specification. Every figure here comes from the closing run at commit 6d6ee38 (rhs-route-6 and tile-route-5), as its sign-off reports give it. The top of that run is not signed off, and the known weaknesses below say where it falls short.

Outline and pins
----------------

The tile is an L-shaped block in a box of 522.72 x 365.04 um. The router takes the northeast notch of 172.8 x 144.72 um (25,008 um2 of the box's 190,814 um2), so the L covers 165,806 um2. The four partitions fill the lower row and the upper left slot, the hub the upper middle slot, and the channels between them are 10 um wide. You place the tile with its notch against the router and abut the router's edges to the notch's west and south edges.

The link (``lnk_``) and vector (``vec_``) inputs are on the notch's west edge, on M4, and the results (``res_``) and credits (``crd_``) on the notch's south edge, on M5, in the order of the table below. The AXI4-Lite port, ``core_clk``, both resets, the scan signals and ``ctrl_phase`` are on the south edge, on M5, at the mouths of the two vertical channels. Each span runs from the lowest bit to the highest, in um from the box's lower left corner.

.. include:: pin_table.rst

The tile uses M1 to M7 for signals and for its own straps. M8 and M9 carry its power mesh only. The hand-off LEF's obstructions cover the L and leave the notch free on every layer, so the router's own cells and wires may use it.

Clock
-----

You supply ``core_clk`` at 1.1 GHz (909 ps), or at up to 100 MHz for scan shift. The tile makes ``ctrl_clk`` itself, by a clock gate that passes every second edge, and tells you its edges on ``ctrl_phase``, which is timed on ``core_clk``. Your AXI4-Lite master must use the same edges: clock it from ``core_clk`` and act only on cycles that ``ctrl_phase`` marks, or derive its clock from ``core_clk`` with ``ctrl_phase`` as the enable.

The tile's port registers take the clock at these mean insertion delays behind the ``core_clk`` port, which is the figure that you balance the router's clock against:

============ ================= ================= =========================
Corner       core_clk          ctrl_clk          spread, core and control
============ ================= ================= =========================
``SS_EOL``   570.2 ps          487.6 ps          27.5 ps, 68.5 ps
TT           397.8 ps          350.2 ps          17.7 ps, 50.9 ps
FF           321.9 ps          290.3 ps          16.3 ps, 45.9 ps
============ ================= ================= =========================

The spread is the largest distance of a port register from its clock's mean, against 45 ps for ``core_clk`` and 91 ps for ``ctrl_clk``. The control figures come from the closing run's control tree, whose first wires are too long (see the known weaknesses), so they will move.

Port budgets
------------

The budgets below are the time that the path outside the tile may take, counted from the mean clock arrival at the tile's port registers in the table above, and include your clock skew to those registers.

========================================================= =============== =========================
Ports                                                     Outside         Clock
========================================================= =============== =========================
``lnk_``, ``vec_``, ``res_``, ``crd_``, ``ctrl_phase``    360 ps (max)    ``core_clk``, 909 ps
``axi_``                                                  1,000 ps (max)  control edges, 1,818 ps
every input                                               0 ps (min)
========================================================= =============== =========================

Inside the tile, the closing run misses the budget of the vector tag's inputs (``vec_data[105]`` and its neighbours) by 26.0 ps at ``SS_EOL``. The hand-off's timing reports give the worst paths of every port group.

Power
-----

The tile's power in the sign-off workload (two output planes at full rate) is 247.1 mW at ``SS_EOL``, of which 240.9 mW is in the four partitions and the link SRAMs (55.6 mW for each partition in its own workload run). The SRAM figures are estimates, because the kit gives the SRAMs no power model: 2.5 mW for each of the partitions' 32 ``fakeram_256x128`` and 1.5 mW for each of the top's four ``fakeram_256x64``.

The static IR-drop budget is 2% of the supply on each rail, split into 0.6% inside a partition and 1.4% at the top with the four partitions loaded at their supply pins. The closing run gives:

============ =================== =================== =============
Level        VDD                 VSS                 Budget
============ =================== =================== =============
partition    0.24%               0.28%               0.6%
top          1.27%               1.36%               1.4%
============ =================== =================== =============

Bumps
-----

The tile is fed from VDD and VSS bumps on a 50 um grid. The bump in column i and row j, counted from 0 at the box's lower left corner, is centered at (25 + 50i, 25 + 50j) um. It is VDD when i + j is even and VSS when it is odd, and the bumps that fall in the notch are left out, which leaves 61 bumps (31 VDD and 30 VSS). Each bump lands on an M9 pad of 16 um square, and the drop above was taken with each rail fed at the M9 strap points under its pads. ``make bump-sources`` writes that list of points, and ``make check-bump-sources`` compares it with the grid of the final database.

Reset sequence
--------------

Hold ``core_rst_n`` and ``ctrl_rst_n`` low for at least four ``core_clk`` cycles with the clock running. After release:

1. ``crd_link_up`` stays low for 1,024 cycles. In that time the router must drain its vector and link queues into the tile, which discards them, and clear its credit count.
2. When ``crd_link_up`` rises, the tile returns 256 credits, one per cycle.
3. Software writes ``SWEEP_PLANES`` and ``SWEEP_COUNT`` and then START. The router then sends the sweep's vectors and links from their first words.

A core reset alone keeps the register file, and a control reset alone keeps a run going. Either one in mid-traffic needs the same restart of the streams at a sweep start, if it touched the core.

Router rules
------------

- Send a link flit only while you hold a credit, and at most three flits in any four cycles.
- Send every word of plane p, for all four right-hand sides, before any word of plane p + 1.
- Keep ``res_ready`` low as long as you need. The tile stops issuing sites and loses no result.

With these rules, a vector source that sends a word per cycle when allowed, a link source at the rate rule with a 900-cycle round trip and ``res_ready`` held at 1, the tile gives one result per right-hand side every 72.03 cycles over two output planes, against the 75.78 cycles that the Interface page allows (sign-off's workload run, closing run).

Known weaknesses
----------------

- The top is not signed off. In the closing run the tree builder moved the control clock divider out of the hub, and 37 clock pins of the control tree reach 326.7 ps at TT against 60 ps. Setup misses by 26.0 ps on the vector tag's inputs, hold misses by 8.8 ps at FF on four paths from the register file into the sweep sequencer, and flat timing across both levels misses by 51.7 ps (setup) and 8.8 ps (hold) on the same paths.
- The top's non-leaf clock has 87.93% of its length on M6 and M7, against the 90% that the Specification asks for.
- The partition's hold margin at FF is 5.3 ps, and flat timing loses 4 to 6 ps of hold inside a block.
- The SRAMs have typical timing views and no power model, so their paths carry a 10% derate and their power is an estimate.
- The hand-off LEF's SIZE is the L's bounding box, so a placer that checks overlaps by SIZE alone reports the router as overlapping the tile.
- Ten mutants survive in the testbench, each with a written reason from the RTL in the Verification page.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff`` from the final databases, copies the reports of each level's closing ``signoff run`` beside them, reads the views back and lists every file in ``manifest.csv``. It never starts the flow, so you run it after ``make final-dslash_tile`` and the two sign-off runs, as ``make signoff`` does. A missing database, view or report fails it.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``LEVEL/LEVEL.gds``
     - Layout. The top's GDS contains the partition's layout, and the SRAMs appear as empty cells, because the kit ships only their abstracts.
   * - ``LEVEL/LEVEL.lef``
     - Abstract
   * - ``LEVEL/LEVEL_SS_EOL.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model at each corner
   * - ``LEVEL/LEVEL.v``
     - Final netlist, without fill and tap cells
   * - ``LEVEL/LEVEL.spef``
     - Parasitics extracted by the flow
   * - ``LEVEL/LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode
   * - ``reports/LEVEL/``
     - The sign-off run's ``report.json``, ``timing_summary.csv`` and ``timing/MODE/CORNER/`` (worst setup and hold paths, slew and capacitance), ``ir_summary.csv`` and ``ir/`` (drop of each rail)
   * - ``readback/``
     - Logs of the read-backs
   * - ``manifest.csv``
     - Every file with its level, view, mode, corner, SHA-256 and the commit of the checkout that wrote it, marked ``-dirty`` when the checkout had changes

The constraints are the sign-off modes' constraints as read on the final database and written out by ``write_sdc``, with every object and value resolved. Each port delay names the clock pin of the register nearest the mean clock arrival as its reference pin, so the files apply to the handed-off netlist only.

The partition's abstract is the one that the top was built with. Its Liberty views come from the flow's constraints, in which the scan controls are free, and each has a file beside it with the partition's mean register insertion at that corner, which the top's clock tree is balanced against. The top's views come from the func constraints as written for the hand-off. ``ctrl_clk`` is left out of them, because ``write_timing_model`` writes arcs against clocks of ports only, so the AXI4-Lite arcs are against the rising edge of ``core_clk``, which is also the control clock's rising edge. You apply the control clock's period and phase at the tile from ``ctrl_phase``. The scan ports (held or false in func) and the reserved, unread and constant bits that the sign-off configuration lists have no arcs, and you time scan shift at the tile from the netlist, the SPEF and the shift constraints. Every view is written in an OpenROAD session with one corner, with the partition's view of the same corner loaded, and without port drivers. With several corners loaded the fast view gets the slow corner's delays, and ``write_timing_model`` counts a port's driving cell, clock port included, into every arc.

The top's LEF follows the L. ``write_abstract_lef`` writes the outline's bounding box, and the obstruction that the database keeps over the notch on every layer makes each bloated obstruction cover the notch as well. The hand-off cuts every obstruction rectangle to the L, so that no obstruction or pin of the tile lies in the notch on any layer. SIZE stays the bounding box, because LEF has no other form, and the kit's technology LEF has no OVERLAP layer for an outline polygon, so a placer that checks overlaps by SIZE alone reports the router as overlapping the tile.

Read-backs
~~~~~~~~~~

Each read-back is run on the views as written and must print its PASS line.

.. list-table::
   :header-rows: 1

   * - Read-back
     - What it checks
   * - LEF and Liberty, each level and mode
     - A fresh OpenROAD session reads the kit's technology LEF and cells, the level's LEF and its three Liberty views. The LEF's pins and each view's pins must match, and the three views must have the same arcs. A wrapper with the block's ports places the block as a macro in a small floorplan and times it against the mode's constraints that name ports and clocks. Every pin with an arc must be reached by a timing path at every corner, unless the mode holds it by case analysis or makes it a false path. At the top, no obstruction or pin may lie in the notch of the final database's outline.
   * - GDS
     - KLayout counts the instances of each cell directly under ``dslash_tile`` and under ``dslash_rhs`` and compares them with the instance masters of each level's netlist. Fill, tap and decap cells and via cells are left out, and every master but the SRAMs must have a layout.

``make test-handoff`` gives each read-back one broken view written from the hand-off: the partition's LEF without the pin ``site_go``, its typical view without an arc of ``site_go``, the top's GDS without one partition and the top's abstract as ``write_abstract_lef`` leaves it. It also copies the reports of a sign-off run that lacks one timing report. Each must fail with its own message.

The read-back prints a worst setup and hold slack at each corner, but port delays count there from the clock port, not from the register that the reference pin names, so these figures are below sign-off's by about the block's clock insertion delay. The timing figures of record are those in ``reports/``.
