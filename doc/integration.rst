Integration notes
=================

These notes are for the team that places the tile beside its router and feeds it clock, reset and power. The formats, rules and registers are in the Interface page, and the sizes and floorplan in the Specification.

Placement and pins
------------------

The tile is an L-shaped block of about 518 x 342 um that wraps the router, which takes the northeast notch of about 173 x 137 um. The link (``lnk_``) and vector (``vec_``) inputs are on the notch's vertical edge, and the results (``res_``) and credits (``crd_``) on its horizontal edge, in the router's pin order. The AXI4-Lite port, ``core_clk``, both resets, the scan signals and ``ctrl_phase`` are on the south edge.

The tile uses M1 to M7 for signals. M8 and M9 carry its power mesh, and you connect the bumps of the bump map in the Specification to it.

Clocks
------

You supply ``core_clk`` at 1.1 GHz, or at up to 100 MHz for scan shift. The tile makes ``ctrl_clk`` itself and tells you its edges on ``ctrl_phase``, which is timed on ``core_clk``. Your AXI4-Lite master must run on the same edges: either clock it from ``core_clk`` and act only where ``ctrl_phase`` marks a control edge, or derive its clock from ``core_clk`` with ``ctrl_phase`` as the enable.

Port timing
-----------

You get 360 ps outside the tile for every ``lnk_``, ``vec_``, ``res_``, ``crd_`` and ``ctrl_phase`` signal against ``core_clk``, and 1,000 ps for every ``axi_`` signal against the control edges. The budgets count from the mean clock arrival at the tile's registers, so the tile's insertion delay is yours to balance against the router's.

Reset sequence
--------------

Hold ``core_rst_n`` and ``ctrl_rst_n`` low for at least four ``core_clk`` cycles with the clock running. After release:

1. ``crd_link_up`` stays low for 1,024 cycles. In that time the router must drain its vector and link queues into the tile, which discards them, and clear its credit count.
2. When ``crd_link_up`` rises, the tile returns 256 credits, one per cycle.
3. Software writes ``SWEEP_PLANES`` and ``SWEEP_COUNT`` and then START. The router then sends the sweep's vectors and links from their first words.

A core reset alone keeps the register file, and a control reset alone keeps a run going. Either one in mid-traffic needs the same restart of the streams at a sweep start as above, if it touched the core.

Router rules
------------

- Send a link flit only while you hold a credit, and at most three flits in any four cycles.
- Send every word of plane p, for all four right-hand sides, before any word of plane p + 1.
- Keep ``res_ready`` low as long as you need. The tile stops issuing sites and loses no result.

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

The partition's abstract is the one that the top was built with. Its Liberty views come from the flow's constraints, in which the scan controls are free. The top's views come from the func constraints as written for the hand-off. ``ctrl_clk`` is left out of them, because ``write_timing_model`` writes arcs against clocks of ports only, so the AXI4-Lite arcs are against the rising edge of ``core_clk``, which is also the control clock's rising edge. You apply the control clock's period and phase at the tile from ``ctrl_phase``. The scan ports (held or false in func) and the reserved, unread and constant bits that the sign-off configuration lists have no arcs, and you time scan shift at the tile from the netlist, the SPEF and the shift constraints. Every view is written in an OpenROAD session with one corner, with the partition's view of the same corner loaded, and without port drivers. With several corners loaded the fast view gets the slow corner's delays, and ``write_timing_model`` counts a port's driving cell, clock port included, into every arc.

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
