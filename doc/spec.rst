Specification
=============

Mataram-DSLASH is a tile of a lattice QCD accelerator. It applies the HISQ staggered Dirac operator to four right-hand sides at once, streaming odd-site vectors and links in and even-site results out, one result per right-hand side every 72 cycles at 1.1 GHz. The ports, formats, registers and the arithmetic are given in the Interface page. This page gives the design: its two levels, the units and their timing, the clocking, the floorplan and the main sizes.

The tile has two levels. The partition ``dslash_rhs`` handles one right-hand side. It is hardened once and placed four times (``u_rhs0`` to ``u_rhs3``), and the four copies run in lockstep on one link broadcast. The top ``dslash_tile`` holds the link buffer, the vector distribution, the result collection, the sweep sequencer, the AXI4-Lite register file and the clock and reset logic. The package ``dslash_pkg`` sets ``LANES``, the number of multiply-accumulate lanes per partition (1 to 3). The design is closed at ``LANES`` = 2.

Rates
-----

========================================== ================= =====================================
Quantity                                   At LANES = 2      Derivation
========================================== ================= =====================================
complex multiply-accumulates per site      144               16 hops of 9
cycles per site, each partition            72                144 / LANES
link elements per site                     144               shared by the four partitions
link broadcast                             64 bits a cycle   one element per lane per cycle
link flits per site                        18                144 elements / 8
link buffer                                256 flits         about 14 sites, 1,024 cycles of use
vector read path use                       32 of 72 cycles   16 lane reads and 16 exponent reads
vector port load                           about 6%          1,024 words per 18,432 cycles
throughput limit                           75.78 cycles      72 / 0.95
========================================== ================= =====================================

The link buffer covers a round trip of 900 cycles, because a site uses 18 flits in 72 cycles (0.25 flit a cycle) and 256 flits last 1,024 cycles, which leaves 124 cycles for the tile's own credit and issue latency.

Partition ``dslash_rhs``
------------------------

============================ ================================================================
Unit                         Content
============================ ================================================================
``window_bank`` (x8)         wrapper of ``fakeram_256x128``, one plane of 256 odd-site vectors
``window_sequencer``         site and plane counters, neighbor addresses, read schedule,
                             exponent look-ahead, plane bookkeeping
``read_mux``                 one registered 8:1 x 128-bit read path shared by the lanes
``mac_lane`` (x LANES)       operand select, complex multiply, alignment, accumulate
``renorm``                   sum of the lanes, width detection, rounding, exponent
============================ ================================================================

Partition ports
~~~~~~~~~~~~~~~

Every input is registered at the partition's edge and every output leaves from a register, so the paths between hub and partition are register to register.

=================== ====== ======== =================================================================
Port                Dir    Width    Function
=================== ====== ======== =================================================================
core_clk            in     1        core clock
core_rst_n          in     1        synchronous reset, active low, from the tile's synchronizer
site_go             in     1        start the next site (one cycle)
site_ready          out    1        the next site's exponent reference is ready
sweep_start         in     1        a new sweep begins: clear the window state (one cycle)
plane_filled        in     1        one more plane of this RHS has been written (one cycle)
plane_read_done     out    1        every read of the current output plane has been made (one cycle)
bcast_data          in     32L      link broadcast, ``32 * LANES`` bits, lane l in bits 32l+31:32l
fill_valid          in     1        write ``fill_data`` into a bank
fill_bank           in     3        bank to write
fill_addr           in     8        site address
fill_data           in     104      vector word bits 103:0
result_valid        out    1        a result is on ``result_data`` (one cycle)
result_data         out    104      result bits 103:0
scan_en, scan_mode  in     1        scan controls
scan_in, scan_out   in/out 2        scan chains
=================== ====== ======== =================================================================

Timing at the partition's ports:

- If ``site_go`` is 1 at a port in cycle g, broadcast word i of that site (i = 0 to 144 / LANES - 1) is at ``bcast_data`` in cycle g + 3 + i.
- ``site_go`` comes only while ``site_ready`` is 1, and never sooner than 144 / LANES cycles after the previous ``site_go``. ``site_ready`` falls in the cycle after the partition sees ``site_go`` and rises when the next site's reference exponent is known. Because 72 cycles exceed the loop from ``site_ready`` to ``site_go``, the hub never acts on a stale ``site_ready``.
- ``result_valid`` pulses once for each site, at a fixed latency after ``site_go``. The hub keeps room for every result in flight, so the partition has no result backpressure.
- ``fill_valid`` never addresses a bank that is being read, and ``plane_filled`` follows the last write of a plane by at least one cycle.
- ``sweep_start`` comes only after ``plane_read_done`` of the sweep's last output plane, or after reset.

Window and banks
~~~~~~~~~~~~~~~~

Plane p of a sweep is always in bank p mod 8, so the window needs no rotation table. Output plane t reads banks (t - 3) mod 8 to (t + 3) mod 8, and plane t + 4 fills bank (t + 4) mod 8, which held plane t - 4. The partition counts the planes filled since ``sweep_start``. The first output plane of a sweep is t = 3.

A site of plane t reads 12 neighbors from bank t and one each from t - 3, t - 1, t + 1 and t + 3. The first site of output plane t may be looked ahead once ``t + 4`` planes are filled (planes 0 to t + 3). The look-ahead for the first site after the last output plane of a sweep waits for a plane that never comes, so the partition stops there until ``sweep_start``.

``plane_read_done`` pulses once every lane read of the last site (address 255) of an output plane has been presented to its bank. The hub then lets plane t + 5 fill the bank of plane t - 3.

Read schedule
~~~~~~~~~~~~~

The read path makes at most one read a cycle. Let r = 0 be the cycle in which the partition's input register holds ``site_go``. A read in slot r has its bank address registered at the end of cycle r. Window address to multiplier operand is four register stages (address, SRAM, read mux, operand), so a read in slot r gives an operand in cycle r + 4. The hazard logic and the broadcast offset rely on that latency, and the testbench asserts it.

=========== ======================================== ===============================
LANES       Lane reads (slot r)                      Look-ahead reads
=========== ======================================== ===============================
1           hop j at r = 9j                          slots 1 to 8 and 10 to 17
2           lane l, hop j at r = 9j + l              slots 2 to 8, 11 to 17, 20, 21
3           hop j at r = 3j, shared by every lane    slots 1, 2, 4, 5 to 22, 23
=========== ======================================== ===============================

The look-ahead takes the next site's 16 neighbors in hop order, each in the first slot without a lane read, so the reference is ready well before the next ``site_go`` at every ``LANES`` value. At ``LANES`` = 3 the three lanes share one operand register, because they all work on the same neighbor vector.

Lane l at ``LANES`` = 2 runs one cycle behind lane 0, so its link element is delayed by one cycle inside the partition. The look-ahead reads only the exponent of each of the next site's 16 neighbors and keeps their maximum, which is latched as the reference at the next ``site_go``. The look-ahead for the first site of a plane runs as soon as that plane's window is filled. At ``LANES`` = 2 the read path is busy in 32 of 72 cycles, and the filling bank is never read.

``mac_lane``
~~~~~~~~~~~~

Each lane does one complex multiply-accumulate per cycle in five register stages:

1. operand: component select from the operand register and the link element, with the hop's conjugate and negate flags
2. multiply: four 16 x 16 products, each left in carry-save form
3. combine: 4:2 compression of the two products of each part and the only carry-propagate add (33 bits)
4. align: right shift by ``min(E - e, 39)``
5. accumulate: the 40-bit add of the aligned value, negated for a backward hop, into the row's accumulator

The accumulate is a single-cycle loop. A 16 x 16 multiply with its final add does not fit one 909 ps stage at the slow aged corner, even in SLVT, so the multiply ends in carry-save form and the add moves to the next stage.

``renorm``
~~~~~~~~~~

After the last term of a site, ``renorm`` adds the lanes' accumulators of each row, finds the width of the six 40-bit values by leading-one detection, rounds to 16 bits and forms the exponent, in pipelined stages, and sends the result to the hub. It takes the site's reference exponent at the site's last lane read, because the reference register moves on to the next site before the result is rounded. At ``LANES`` = 2 lane 0 finishes one cycle before lane 1, so ``renorm`` holds lane 0's first row for that cycle, which relies on sites being at least 72 cycles apart.

At ``LANES`` = 2 the result leaves the partition's port 86 cycles after ``site_go`` reaches it (``RESULT_LATENCY`` in ``dslash_pkg``), and ``plane_read_done`` 66 cycles after the ``site_go`` of the plane's last site.

Top ``dslash_tile``
-------------------

======================== ===============================================================
Unit                     Content
======================== ===============================================================
``link_prefetch``        credit-link receiver, four ``fakeram_256x64`` wrappers, write
                         staging, broadcast reader, credit return and link-up
``vector_distribution``  RHS decode, fill counters, order check, writes to the partitions
``result_collection``    one FIFO per partition, merged in partition order
``sweep_sequencer``      run and sweep state, site issue, plane bookkeeping, counters
``axi_regs``             AXI4-Lite slave and register file on ``ctrl_clk``
``clock_reset``          divider clock gate for ``ctrl_clk``, reset synchronizers, ``ctrl_phase``
======================== ===============================================================

Link buffer
~~~~~~~~~~~

The four single-port SRAMs form one 256 x 256 buffer: a flit is one row, written at one address in all four. Reads and writes together would need 125% of the SRAM bandwidth if the router sent a flit every cycle. The broadcast therefore reads one whole row every fourth cycle into a broadcast register that shifts out 64 bits a cycle, and flits are written in the other three cycles. Reads fall in cycles whose free-running phase counter is 0, and the sweep sequencer issues sites only in such cycles, so a site's 18 reads always fall on phase 0. The write staging holds two flits, which covers the rate rule of three flits in four cycles.

Site issue
~~~~~~~~~~

The sweep sequencer issues ``site_go`` to all four partitions in one cycle when every partition's ``site_ready`` is 1, 72 cycles have passed since the last issue, the link buffer holds 18 flits not yet claimed, and each result FIFO has room for one more result beyond those in flight. The broadcast of the site's 18 rows starts at a fixed offset, so the words reach each partition's ports three cycles after ``site_go``. ``site_go`` and the broadcast pass through the same number of register stages on the way: one in the middle of the hub and one near each junction.

The issue decision is made in a phase-2 cycle, the sequencer's ``site_go`` register is 1 in the phase-3 cycle, and the site's first row is read in the next phase-0 cycle. The fill words and ``plane_filled`` pass the same two stages as ``site_go``, and the partitions' outputs come back through the junction stage only. Each result FIFO holds two results, which is enough while a partition's result latency (86 cycles) stays below two site times.

The sequencer counts ``plane_read_done`` of the output planes and the planes filled for each RHS, which decides what the vector distribution may write, and sends ``sweep_start`` when the window is idle.

Clocks and resets
-----------------

``ctrl_clk`` is the output of a clock gate in the wrapper ``clock_gate``, whose enable register toggles every core cycle and resets closed. Its test enable (``scan_mode``) makes ``ctrl_clk`` follow ``core_clk`` in test. ``ctrl_phase`` is that enable register, sent out on ``core_clk``.

Both reset synchronizers are two flip-flops on ``core_clk``, behind the wrapper ``reset_sync``, and synchronize assertion as well as release. An asynchronous assertion would let the AXI outputs fall just before a control edge on which the slave still completes a handshake, so the master would lose a response. With a synchronized assertion, every register changes on a clock edge, and static timing covers every path from the reset registers. In scan mode the synchronizers are bypassed and the pin drives the reset.

The control reset is held for two control edges by a small counter on ``core_clk`` that counts control edges in reset, so that the control registers see their reset even when a core reset has stopped ``ctrl_clk``. All registers other than the synchronizers reset synchronously, because ASAP7 scan flip-flops have no asynchronous reset.

Clock trees
~~~~~~~~~~~

Synthesis gates the clock of every group of eight or more registers that share an enable and have no synchronous reset over it, with an ``ICGx1_ASAP7_75t_L`` whose test enable is ``scan_en``. Registers whose reset overrides the enable keep a free clock, because their reset needs every edge.

The tree of each level is built from its ``core_clk`` pin with LVT buffers (``BUFx12f``, ``BUFx8`` and ``BUFx4f``), and the wire from the pin to the root buffer is repeated every 60 um. The nets above the leaf level are routed on M5 and M6 in the partition and on M6 and M7 at the top. The global router treats that range as a preference at the top: it left about a third of the trunk nets' guide length on M2 to M5, in the channels and around the link SRAMs, even with the signal nets left out. After global routing, every guide segment of a trunk net below M6 that spans more than one routing cell is therefore moved to M6 or M7 by its direction, with via stacks at its ends, and the detailed router follows the guides.

The SRAM clock pins stand at the far end of the bank row, 90 um and more from any register, and the tree builder would put them on a tree of their own, clocked well ahead of the registers. They are taken off the clock net before the tree is built. Each SRAM then gets a chain of ``BUFx6f`` buffers, at most 45 um apart, fed from the net of the register tree that is as many levels above the leaf buffers as the chain is long, so that the SRAM is clocked at the registers' depth. The top's link SRAMs are clocked the same way.

At the top, each partition's ``core_clk`` pin is a sink of the top's tree and gets a ``BUFx12f`` buffer at the pin once the tree is built. The partition's timing view gives 208.7 ps to its earliest and 260.8 ps to its latest register at the slow corner, and its abstract gives the registers' mean, 247.0 ps (rhs-route-6). A partition whose registers would be early against the top's by more than half a buffer's step (about 21 ps) gets ``BUFx4f`` delay buffers ahead of its pin buffer. The tree builder balanced the control clock divider as if it were a register and then built the control tree behind it, which clocked the control registers 600 ps after the core registers. The divider is therefore taken off the clock net before the tree is built and fed afterwards from the net of the core tree that brings the control registers level with the core registers, measured at ``SS_EOL``. The divider's gate is an ``ICGx4_ASAP7_75t_L`` in the layout, the same function as the wrapper's ``ICGx1``, because the smaller gate gave the control tree's root a 147 ps edge.

Modes
~~~~~

============ =============================================================================
Mode         Setup
============ =============================================================================
func         ``core_clk`` at 909 ps, ``scan_mode`` = 0, ``scan_en`` = 0
shift        ``core_clk`` at 10 ns, ``scan_mode`` = 1, ``scan_en`` = 1
============ =============================================================================

Floorplan
---------

Partition
~~~~~~~~~

The partition's size follows from its area. The plan counted about 24,000 standard cells of about 0.12 um2 (2,900 um2) and eight banks of 11,236 um2 (16.72 x 84 um each), 14,100 um2 in all, which at a starting utilization of 54% needs a core of about 162 um square. The first synthesis gave 30,063 cells of about 3,700 um2 (run rhs-place-1), so the floorplan keeps the width that the bank row sets and grows the height. With the clock gates that synthesis now infers, the partition is 27,809 cells at synthesis. The outline is frozen at 166.08 x 174.96 um (29,057 um2), and the netlist fills 53.47% of its core (run rhs-route-5). The floorplan stops with an error if a later netlist would fill more than 54%, so that the die never grows unseen.

The eight banks stand in one row along the top edge, away from the pin corner, as four back-to-back pairs. Each SRAM has its pins on one side edge, so a pair's pin edges face outward, into pin channels. The row is 133.8 um of SRAM. With three inner channels of 7 um between pairs (two pin edges each) and two end channels of 3.5 um (one pin edge each), it fills 161.8 um, the width of the core. M5 and M6 over the banks are kept for pin escape and the 1,024-bit read bus.

The read mux and the lanes are placed below the middle of the row, where the read bus is shortest. The read mux's 104 word registers are fixed there for global placement, in eight rows of thirteen, and the placer draws the mux between them and the bank pins. Without them the mux followed the lanes to the pin corner and the far bank pairs drove it over about 140 um (run rhs-route-4). With them the farthest bank pin is 70 um from its load (run rhs-route-5). The signal pins stand in two short runs at the lower left corner, on the left and bottom edges, where the interface registers are placed.

Tile
~~~~

The tile is an L in a box of about 3:2, cut as a grid of three columns and two rows of slots of one partition size each, with channels of at most 12 um between them. With the plan's 166 um partitions the box was 518 x 342 um. With the partition at 166.08 x 174.96 um the box is 522.72 x 365.04 um, on the 2.16 um grid that the top's core margin needs (run tile-route-1). The router's notch takes the upper right slot down to two fifths of the height (172.8 x 144.72 um). The four partitions take the lower three slots and the upper left slot. The hub, which is all of the top's own logic and its four SRAMs, takes the upper middle slot and the strip between the lower right partition and the notch.

The link and vector inputs enter on the notch's vertical edge and land on the hub. The strip carries the results and credits to the notch's horizontal edge. The AXI4-Lite port, the clock, the resets, the scan signals and ``ctrl_phase`` enter at the mouths of the two vertical channels on the south edge and run up to the hub. Soft placement blockages cover the two vertical channels and the channel between the left partitions, so that the hub's logic stays in the hub (the first top placement put the AXI logic in the left channel and overflowed M2 and M3 there). The buffers of these ports stand at their pins once the clock tree is built, so that the long wires up the channels are inner nets that the slew repair can repeat.

The partitions are mirrored so that their pin corners meet at two junctions on the hub's lower edge: the upper left (``u_rhs3``) and lower left (``u_rhs0``) partitions at the left junction, the lower middle (``u_rhs1``) and lower right (``u_rhs2``) partitions at the right one. The broadcast and ``site_go`` are registered once in the middle of the hub and again near each junction. Channels between partitions are at most 12 um wide.

Layers
~~~~~~

============ ===================== ========================================================
Level        Signal layers         Clock above the leaf level
============ ===================== ========================================================
partition    M1 to M6              at least 90% of length on M5 and M6
top          M1 to M7              at least 90% of length on M6 and M7
============ ===================== ========================================================

M8 and M9 carry power only.

Power
-----

The partition has rails on M1 and M2 and straps on M5 and M6, with its supply pins on M6. The top's mesh is on M8 and M9 and joins the partitions and its own straps through M7.

============ ======= ============================== ===========================================
Level        Layer   Straps (VDD and VSS)           Use
============ ======= ============================== ===========================================
partition    M1, M2  0.018 um rails, 0.54 um pitch  cell rails
partition    M5      0.12 um, pair every 2.7 um     joins the rails and the SRAMs' M4 pins
partition    M6      0.288 um, pair every 5.4 um    the partition's supply pins
top          M5      0.12 um, pair every 2.7 um     as in the partition, in the hub
top          M6      0.288 um, pair every 2.7 um    hub straps
top          M7      0.544 um, pair every 2.7 um    joins the hub and the partitions' M6 pins
top          M8, M9  2.0 um, pair every 6.25 um     mesh under the bumps, one pair on each bump row and column
============ ======= ============================== ===========================================

M7 is at most 0.544 um wide and M8 and M9 at most 2 um, and the three have about the same sheet resistance (0.4 ohm a square). The drop is therefore set by how much of each layer the straps cover. With each rail's bumps 50 um apart on the diagonal, an M8 and M9 mesh with a 1.6 um pair every 25 um gave about 6% of drop at the top (run tile-route-1), and the mesh above, which covers two thirds of both layers, gave 1.28% VDD and 1.35% VSS on the same placement together with the dense M5 to M7 straps (run tile-ir-grid). Routed, with the partitions of rhs-route-4, it gave 1.27% VDD and 1.36% VSS against the 1.4% limit (run tile-route-3, sign-off), and the same in the closing run (tile-route-5). The hub's M5 and M6 pitch matters under the link SRAMs, which sit near the die's top edge, about 60 um from the nearest VSS bumps.

The static IR-drop limit of 2% of the supply on each rail is shared between the levels: 0.6% in the partition and 1.4% at the top. The SRAM powers used in the analysis are estimates: 2.5 mW for each ``fakeram_256x128`` and 1.5 mW for each ``fakeram_256x64``. At the top, each partition is loaded with the power of its own workload run, SRAMs included.

Bump map
~~~~~~~~

The tile is fed from VDD and VSS bumps on a 50 um square grid. The bump in column i and row j (counted from 0 at the die's lower left corner) is centered at (25 + 50i, 25 + 50j) um. It is VDD when i + j is even and VSS when it is odd. Bumps that fall in the notch are left out. Each bump lands on an M9 pad of 16 um square centered on it, and the analysis feeds each rail at the M9 strap points under its pads.

Main sizes and margins
----------------------

========================================== ============ =============================================
Item                                       Value        Reason
========================================== ============ =============================================
core_clk period                            909 ps       1.1 GHz
setup uncertainty                          30 ps        jitter and margin
hold uncertainty                           10 ps
derate, cells and nets                     5%           on-chip variation, early and late
derate, SRAMs                              10%          typical-only timing view
stage budget after uncertainty             879 ps       909 - 30
slow corner                                SS_EOL       SS, 0.63 V, 100 C, delays and transitions x1.06
max transition                             60 ps clock, 110 ps data, at every corner
port budget, streams                       360 ps       outside the tile, of 909 ps
port budget, AXI4-Lite                     1,000 ps     outside the tile, of 1,818 ps
SLVT share                                 at most 32%  of the cells of each level
partition starting utilization             54%
flow setup margin, top                     20 ps        global-route estimate +0.1 ps, sign-off -9.2 ps
                                                        on the same paths (tile-route-4)
========================================== ============ =============================================

Scan
~~~~

Every flip-flop is a scan flip-flop, and ``scan_en`` selects the shift path. Each partition has two chains, stitched by placement location from ``scan_in[k]`` to ``scan_out[k]``, 1,360 flip-flops each at ``LANES`` = 2 (run rhs-scan-1). The ASAP7 scan flip-flop has only an inverted output, so every stage inverts. At the top, ``scan_in[2r+1:2r]`` and ``scan_out[2r+1:2r]`` serve ``u_rhs<r>``, and ``scan_in[9:8]`` and ``scan_out[9:8]`` carry the top's own two chains of 1,714 flip-flops each. The stitching orders the flip-flops by location within each clock domain, the larger domain first, so chain 8 is all ``core_clk`` and chain 9 passes from ``core_clk`` to the 75 ``ctrl_clk`` flip-flops through one lockup latch (``DLLx1``, clocked by the clock of the flip-flop before it). No chain ends on a flip-flop that takes its D from an input port, such as a reset synchronizer's first stage. Clock gates that synthesis infers take ``scan_en`` on their test enable, so every gated flip-flop shifts. In func mode the constraints hold ``scan_en`` at 0 and leave ``scan_in`` and ``scan_out`` untimed: every scan flip-flop then takes D (its function is Q = SE ? SI : D), so no value on ``scan_in`` reaches a register, and ``scan_out`` is not sampled. Shift mode times both at 10 ns.
