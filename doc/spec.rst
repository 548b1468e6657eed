Specification
=============

Mataram-DSLASH is a tile of a lattice QCD accelerator. It applies the HISQ staggered Dirac operator to four right-hand sides at once, streaming odd-site vectors and links in and even-site results out, one result per right-hand side every 72 cycles at 1.1 GHz. The ports, formats, registers and the arithmetic are given in the Interface page. This page gives the design, with its two levels, the units and their timing, the clocking, the floorplan and power grid, and the main sizes and margins.

The tile has two levels. The partition ``dslash_rhs`` handles one right-hand side. It is hardened once and placed four times (``u_rhs0`` to ``u_rhs3``), and the four copies run in lockstep on one link broadcast. The top ``dslash_tile`` holds the link buffer, the vector distribution, the result collection, the sweep sequencer, the AXI4-Lite register file and the clock and reset logic. The package ``dslash_pkg`` sets ``LANES``, the number of multiply-accumulate lanes per partition (1 to 3). The design is built at ``LANES`` = 2.

Rates
-----

=================================== ========= ========= ========= ======================================
Quantity                            LANES = 1 LANES = 2 LANES = 3 Derivation
=================================== ========= ========= ========= ======================================
complex multiply-accumulates a site 144       144       144       16 hops of 9
cycles per site, each partition     144       72        48        144 / LANES
link elements per site              144       144       144       common to the four partitions
link broadcast, bits a cycle        32        64        96        one element per lane per cycle
link flits per site                 18        18        18        144 elements / 8
link flits a cycle                  0.125     0.25      0.375     18 flits per site
link buffer, cycles of use          2,048     1,024     about 683 256 flits, about 14 sites
vector read path use, cycles a site 32 of 144 32 of 72  32 of 48  16 lane reads and 16 exponent reads
vector port load                    about 3%  about 6%  about 8%  1,024 words per 256 sites
throughput limit, cycles a result   151.58    75.78     50.53     144 / LANES / 0.95
=================================== ========= ========= ========= ======================================

At ``LANES`` = 2 the link buffer covers a round trip of 900 cycles, because a site uses 18 flits in 72 cycles and 256 flits last 1,024 cycles, which leaves 124 cycles for the tile's own credit and start latency. With the same allowance it covers about 1,900 cycles at ``LANES`` = 1 and about 550 at ``LANES`` = 3.

Partition ``dslash_rhs``
------------------------

============================ ================================================================
Unit                         Content
============================ ================================================================
``window_bank`` (x8)         wrapper of ``fakeram_256x128``, one plane of 256 odd-site vectors
``window_sequencer``         site and plane counters, neighbor addresses, read schedule,
                             exponent look-ahead, plane bookkeeping
``read_mux``                 one registered 8:1 x 128-bit read path, used by the lanes in turn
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
3           hop j at r = 3j, one read for all lanes  slots 1, 2, 4, 5 to 22, 23
=========== ======================================== ===============================

The look-ahead takes the next site's 16 neighbors in hop order, each in the first slot without a lane read, so the reference is ready well before the next ``site_go`` at every ``LANES`` value. At ``LANES`` = 3 the three lanes use one operand register, because they all work on the same neighbor vector.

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
``sweep_sequencer``      run and sweep state, site start, plane bookkeeping, counters
``axi_regs``             AXI4-Lite slave and register file on ``ctrl_clk``
``clock_reset``          divider clock gate for ``ctrl_clk``, reset synchronizers, ``ctrl_phase``
======================== ===============================================================

Link buffer
~~~~~~~~~~~

The four single-port SRAMs form one 256 x 256 buffer: a flit is one row, written at one address in all four. Reads and writes together would need 125% of the SRAM bandwidth at ``LANES`` = 2 if the router sent a flit every cycle. The broadcast reader therefore reads rows only at fixed phases of a free-running counter, and flits are written in the other cycles of its period.

At ``LANES`` = 1 and 2 the period is the broadcast of one row, 256 / (32 * LANES) cycles. The reader reads one whole row at phase 0, every eighth cycle at ``LANES`` = 1 and every fourth at 2, into a broadcast register that shifts out 32 * LANES bits a cycle. The write staging holds two flits.

At ``LANES`` = 3 a 96-bit word does not divide a 256-bit row. The period is eight cycles, in which eight 96-bit words use exactly three rows. The reader reads them at phases 0, 2 and 5 into a 320-bit broadcast register that shifts out 96 bits a cycle, and places the second and third rows of a period behind the 64 and 32 bits still left of the row before. Flits are written in the other five cycles, and the write staging holds three flits.

At every ``LANES`` value the staging covers the link rate rule (Interface, Link and credits) at every phase.

Site start
~~~~~~~~~~

The sweep sequencer sends ``site_go`` to all four partitions in one cycle when every partition's ``site_ready`` is 1, a site time (144 / LANES cycles) has passed since the last ``site_go``, the link buffer holds 18 flits not yet claimed, and each result FIFO has room for one more result beyond those in flight. The broadcast of the site's 18 rows starts at a fixed offset, so the words reach each partition's ports three cycles after ``site_go`` at every ``LANES`` value. ``site_go`` and the broadcast pass through the same number of register stages on the way: one in the middle of the hub and one near each junction.

A site is issued only in the last cycle of the reader's period, four cycles at ``LANES`` = 2 and eight at ``LANES`` = 1 and 3. The start decision is made in the cycle before it (phase 2 at ``LANES`` = 2), the sequencer's ``site_go`` register is 1 in the last cycle, and the site's first row is read at phase 0 of the next period. The fill words and ``plane_filled`` pass the same two stages as ``site_go``, and the partitions' outputs come back through the junction stage only. Each result FIFO holds two results, which is enough while a partition's result latency (86 cycles) stays below two site times.

The sequencer counts ``plane_read_done`` of the output planes and the planes filled for each RHS, which decides what the vector distribution may write, and sends ``sweep_start`` when the window is idle.

Clocks and resets
-----------------

``ctrl_clk`` is the output of a clock gate in the wrapper ``clock_gate``, whose enable register toggles every core cycle and resets closed. Its test enable (``scan_mode``) makes ``ctrl_clk`` follow ``core_clk`` in test. ``ctrl_phase`` is that enable register, sent out on ``core_clk``.

Both reset synchronizers are two flip-flops on ``core_clk``, behind the wrapper ``reset_sync``, and synchronize assertion as well as release. An asynchronous assertion would let the AXI outputs fall just before a control edge on which the slave still completes a handshake, so the master would lose a response. With a synchronized assertion, every register changes on a clock edge, and static timing covers every path from the reset registers. In scan mode the synchronizers are bypassed and the pin drives the reset.

The control reset is held for two control edges by a small counter on ``core_clk`` that counts control edges in reset, so that the control registers see their reset even when a core reset has stopped ``ctrl_clk``. All registers other than the synchronizers reset synchronously, because ASAP7 scan flip-flops have no asynchronous reset.

The AXI4-Lite handshake outputs are gated by two ``core_clk`` flags in ``clock_reset``, since the control registers behind them keep their values while ``ctrl_clk`` is stopped, at power-up random ones. ``ctrl_stopped`` holds the ready outputs at 0 from the core edge after the last control edge of a core reset to the first control edge after it. ``ctrl_response_open`` holds ``axi_bvalid`` and ``axi_rvalid`` at 0 while ``ctrl_clk`` is stopped with the control domain in reset: at each core edge of a core reset that is not a control edge it takes the synchronized control reset, and every control edge sets it, because the valid registers take their reset there. A response waiting across a core reset alone therefore stays valid. Each flag changes only at a core edge after which ``ctrl_phase`` is 0, so the next control edge, where the master samples the outputs, is two core cycles later. The constraints give both paths two core cycles, and an assertion in ``clock_reset`` checks the condition for each flag in every bench run.

Clock trees
~~~~~~~~~~~

Synthesis gates the clock of every group of eight or more registers that have a common enable and no synchronous reset over it, with an ``ICGx1_ASAP7_75t_L`` whose test enable is ``scan_en``. Registers whose reset overrides the enable keep a free clock, because their reset needs every edge.

The tree of each level is built from its ``core_clk`` pin with LVT buffers (``BUFx12f``, ``BUFx8`` and ``BUFx4f``), and the wire from the pin to the root buffer is repeated every 60 um to hold the 60 ps clock transition at ``SS_EOL``. The nets above the leaf level are routed on M5 and M6 in the partition and on M6 and M7 at the top. The global router takes that range as a preference only, so at the top every guide segment of a trunk net below M6 that spans more than one routing cell is moved after global routing to M6 (horizontal) or M7 (vertical), with via stacks at its ends. Guides at a single cell, which reach the pins, stay where they are. The M7 straps leave about half of that layer's tracks free, so a guide one cell wide can miss every free track, and the router then runs the wire on M5 and M3 beneath it. Every trunk guide on M6 and M7 is therefore widened by one cell on each side, and narrowed back before the ECO, whose incremental global router cannot take wide guides back as routes. The widened guide's end cells, where the wire jogs across to the via stack of a pin, are on the other clock layer: M6 for an M7 guide, and M7 for an M6 guide, one cell longer on each side so that the jog finds a free track between the straps. With those end cells on M5, as in tile-route-12, the router made the jogs on M5, 175 um of the 490 um that the trunk had below M6. On the final top of tile-route-14 the trunk has 91.99% of its 4,760 um on M6 and M7 (``make clock-layers``), against 89.69% with the end cells on M5 in tile-route-12 and 87.66% without the widening in tile-eco-2.

SRAM clock pins stand at the far end of the bank row, 90 um and more from any register, and the tree builder would give them a tree of their own, clocked well ahead of the registers. They are therefore taken off the clock net before the tree is built. Afterwards each SRAM gets a chain of ``BUFx6f`` buffers at most 45 um apart, fed from the net of the register tree that is as many levels above the leaf buffers as the chain is long, so that the SRAM is clocked at the registers' depth. The chains climb the banks' pin channels on M5, the only vertical layer of the partition's clock range, beside the banks' escape wires, so the partition's global router keeps M5 at an adjustment of 0.10 against 0.25 on the other layers. In rhs-route-6 the banks' chains have 3 to 7 buffers, and at the top the four link SRAMs have 1 or 2 (tile-route-6).

At the top, each partition's ``core_clk`` pin is a sink of the top's tree and gets a ``BUFx12f`` buffer beside it once the tree is built. The top is balanced against the partition's registers, not its pin. The abstract writes their mean arrival behind the pin for each corner beside the Liberty views (277.4 ps at ``SS_EOL``, rhs-route-14), The levels are compared on a forecast of the routed tree: the top's part of each arrival, which the stage times on placement parasitics, counts at 0.95 of its estimate, the ratio between tile-route-18's clock-tree estimate and its routed database, while the partition's part is routed already. While the latest partition is forecast at least 8 ps after the top's registers, every branch of the top's tree gets one more ``BUFx12f``, about 16 ps on the estimate: the register tree ahead of its root buffer and each clock gate on the core tree ahead of its clock pin, at most three. This comes before the control divider is fed, so the control registers follow. Then a partition whose registers are forecast early against the top's by more than half a delay buffer's step (``BUFx4f``, about 21 ps) gets delay buffers ahead of its pin buffer.

The control clock divider is taken off the clock net before the tree is built, because the tree builder would balance it as a register and clock the control registers about 600 ps after the core registers. It is held where placement put it, in the hub, and swapped to an ``ICGx4_ASAP7_75t_L``, the same function as the wrapper's ``ICGx1`` with a strong enough output for the control tree's root. After the tree is built, copies of the divider that the tree builder made are merged back behind buffers, the control tree's last drivers move to the center of their registers when they are more than 15 um away (the wire repair's ``wire`` and ``max_length`` buffers, which stand halfway along a long wire, stay where they are), and the divider is fed from the core tree's net that brings the control registers level with the core registers at ``SS_EOL``.

The buffers of the AXI4-Lite, reset and scan ports move beside their pins at the channel mouths once the tree is built, so that the long wires up the channels are inner nets that the slew repair can repeat. ``scan_mode``, which is held at 0 in the flow and drives the four partitions, the divider and the reset bypasses, gets a port buffer of its own first.

The vector tag's 40 site and plane counters and the four ``completed`` flags of ``u_vector_distribution`` sit on an early branch of the tree, well ahead of the register that the port budget counts from. Two ``BUFx12f`` buffers in series ahead of their clock pins, about 36 ps at ``SS_EOL``, move them toward that mean and inside the port-register window of 45.45 ps.

The constraints are read again once the tree and these edits are done, because the port budgets count from a register near the mean clock arrival that the constraints pick when they are read. Read before the edits, they took a link staging register that ended 19 ps after the mean at FF and 38 ps after it at ``SS_EOL`` (tile-route-8), so the flow timed the stream inputs later than sign-off does.

Setup and hold are then repaired against the built tree, setup in two passes. The first times every path. The second leaves setup into ``ctrl_clk`` out, because with the slow and fast corners in one session the divided clock takes part of its latency from the fast corner and those paths read up to 165 ps too pessimistic. The same pass is repeated after the slew repair at global routing. Sign-off times one corner at a time and judges every path.

Hold is repaired between the two setup passes with the library's hold cells, ``HB1xp67`` to ``HB4xp67`` in RVT and LVT, which the flow's don't-use list otherwise bars with every other ``xp`` cell. ``HB4xp67`` (RVT) gives about 38 ps at FF where ``BUFx2`` gives 17 ps, and driving one pin its output edge is about 53 ps at ``SS_EOL``, half the data transition limit. The repair works to 15 ps above zero on every path but one kind: a scan input fed by a flip-flop on its own leaf clock net is repaired to 5 ps, the floor that sign-off keeps. Such a path has 10 to 15 ps of hold before any repair, the flip-flop's clock to output less its hold time and the uncertainty, and routing moved scan paths by 3 ps or less in 95 of 100 in tile-route-8. After global routing and in the ECO, hold is repaired to 5 ps on every path. At the top, global routing repairs slews once more with the stock 10% margin and leaves the rest to the ECO, which repairs them on its extraction. In the flow, the hold between the two clocks is a minimum delay without clock latency, 110 ps from core to control and 80 ps from control to core, because the two-corner session gives the control clock a wrong latency there as well.

Modes
~~~~~

============ =============================================================================
Mode         Setup
============ =============================================================================
func         ``core_clk`` at 909 ps, ``scan_mode`` = 0, ``scan_en`` = 0
shift        ``core_clk`` at 10 ns, ``scan_mode`` = 1, ``scan_en`` = 1
============ =============================================================================

Scan
~~~~

Every flip-flop is a scan flip-flop, and ``scan_en`` selects the shift path. Each partition has two chains, stitched by placement location from ``scan_in[k]`` to ``scan_out[k]``, 1,360 flip-flops each at ``LANES`` = 2 (2,720 registers in rhs-route-6). The ASAP7 scan flip-flop has only an inverted output, so every stage inverts. At the top, ``scan_in[2r+1:2r]`` and ``scan_out[2r+1:2r]`` serve ``u_rhs<r>``, and ``scan_in[9:8]`` and ``scan_out[9:8]`` carry the top's own two chains of 1,714 flip-flops each (3,428 registers in tile-route-14). The stitching after placement orders the flip-flops by location within each clock domain, the larger domain first, so chain 8 is all ``core_clk`` and chain 9 passes from ``core_clk`` to the 75 ``ctrl_clk`` flip-flops through one lockup latch (``DLLx1``, clocked by the clock of the flip-flop before it). No chain ends on a flip-flop that takes its D from an input port, such as a reset synchronizer's first stage. At the top the chains are stitched again once the clock tree is built, with the same lengths, domains and lockup latch. The flip-flops of each domain are grouped by the leaf clock net on their clock pin, the groups follow a serpentine over their centres and the flip-flops of a group a serpentine of their own, so that neighbours in a chain share a leaf buffer. Stitched by location alone, neighbours hung on leaves up to 42 ps apart at FF, and hold repair spent 1,963 hold cells on the chains; ordered by leaf, 3,123 of the 3,428 scan inputs are fed from their own leaf (tile-route-11). Clock gates that synthesis infers take ``scan_en`` on their test enable, so every gated flip-flop shifts. In func mode the constraints hold ``scan_en`` at 0 and leave ``scan_in`` and ``scan_out`` untimed. Every scan flip-flop then takes D (its function is Q = SE ? SI : D), so no value on ``scan_in`` reaches a register, and ``scan_out`` is not sampled. Shift mode times both at 10 ns. A shift simulation returns its pattern through every chain of both final netlists, the two of the partition and the ten of the top (tile-route-14).

Floorplan
---------

Partition
~~~~~~~~~

The outline of the partition is frozen at 166.08 x 174.96 um (29,057 um2). The floorplan checks the netlist against it and stops with an error when the cells and banks would fill more than 54% of the core, so that the die never grows unseen. The synthesized netlist of rhs-route-6 fills 53.47%. The section Main sizes and margins derives the outline.

The eight banks stand in one row along the top edge, away from the pin corner, as four back-to-back pairs. Each SRAM has its pins on its left edge, so the second bank of a pair is mirrored and the pins of a pair face outward, into the pin channels. Three inner channels of 7 um face two pin edges each and two end channels of 3.5 um face one. Soft blockages keep global placement out of the channels and still let repair put hold buffers beside the SRAM pins. M5 and M6 over the banks are left for pin escape and the 1,024-bit read bus.

The read mux is placed below the middle of the row, where the read bus is shortest. Its 104 word registers are fixed there for global placement, in eight rows of thirteen 6 um below the bank row, and the placer draws the mux between them and the bank pins. Without them the mux follows the lanes to the pin corner and the far bank pairs drive it over about 140 um. The lanes are placed between the word registers and the pin corner, because all their other buses run to that corner: the link broadcast in, the accumulators to the renormalization and the results out. The renormalization sits at the corner. Held in a region under the middle of the row, the lanes took 15% more wire at global placement and 476 more repair buffers at the resize stage (run rhs-place-2), so the placer is left to put them there, and the lower right of the core stays nearly empty. The signal pins stand in two runs at the lower left corner, where the interface registers are placed. The broadcast, fill and start inputs run along the bottom edge on M5, and the results, handshakes, clock, reset and scan up the left edge on M4, both at a pitch of 0.192 um.

Tile
~~~~

The tile is an L in a box of about 3:2, cut as a grid of three columns and two rows of partition slots with 10 um channels between them. The router's notch takes the upper right slot down to two fifths of the height. The four partitions take the lower three slots and the upper left slot. The hub, which is all of the top's own logic and its four SRAMs, takes the upper middle slot and the 43.2 um strip between the lower right partition and the notch.

The partitions are turned so that their pin corners meet at two junctions on the hub's lower edge: ``u_rhs0`` (lower left, R180) and ``u_rhs3`` (upper left, MY) at the left junction, ``u_rhs1`` (lower middle, R180) and ``u_rhs2`` (lower right, MX) at the right one. The broadcast, ``site_go``, the fill words and ``plane_filled`` are registered once in the middle of the hub and again near each junction. The four link SRAMs stand along the top of the hub at its right end, 7 um apart with their pin edges facing the channels, because the flits enter on the notch's vertical edge.

The link and vector inputs enter on the notch's vertical edge on M4 and land on the hub. The strip carries the results and credits to the notch's horizontal edge, on M5. Both rows of pins have a pitch of 0.192 um. The AXI4-Lite port enters at the mouth of the left vertical channel on the south edge, and the clock, the resets, the scan signals and ``ctrl_phase`` at the mouth of the right one, on M5 at 0.096 um. Soft blockages cover the two vertical channels and the channel between the left partitions, so that the hub's logic stays in the hub. A cell that global placement leaves on top of a partition is moved just outside its nearest edge, because legalization cannot find a row that far away. No route runs below a partition, so a net between the two vertical channels runs up one, along the hub and down the other. The ``ctrl_phase`` register is therefore held through global placement in the hub's first row above the right channel, near its loads in the hub and one channel's length from its output: placed freely, it joined the other control-reset registers at the foot of the left channel, beside the AXI4-Lite port, and the output path took 490 ps (first placement of tile-route-19).

The outline is one polygon, and the database keeps an obstruction of its own over the notch on every layer. The final report keeps that obstruction, and the hand-off LEF cuts every obstruction to the L.

Layers
~~~~~~

============ ===================== ========================================================
Level        Signal layers         Clock above the leaf level
============ ===================== ========================================================
partition    M1 to M6              at least 90% of length on M5 and M6
top          M1 to M7              at least 90% of length on M6 and M7
============ ===================== ========================================================

M8 and M9 carry power only. After global routing at the top, every signal net's guide segment on M2 or M3 longer than 120 um is moved to M6 or M7, because such a wire on M2 has about four times the resistance per um of the same wire on M6.

Power grid
----------

The partition has rails on M1 and M2 and straps on M5 and M6, with its supply pins on the M6 straps. The SRAMs' M4 supply stripes join the M5 straps that cross them. At the top the hub has the same rails and straps, M7 straps join them and the partitions' M6 pins to the M8 and M9 mesh, and the bumps feed the mesh.

============ ======= ============================== ===========================================
Level        Layer   Straps (VDD and VSS)           Use
============ ======= ============================== ===========================================
partition    M1, M2  0.018 um rails, 0.54 um pitch  cell rails
partition    M5      0.12 um, pair every 2.7 um     joins the rails and the SRAMs' M4 pins
partition    M6      0.288 um, pair every 5.4 um    the partition's supply pins
top          M5      0.12 um, pair every 2.7 um     hub, joins the link SRAMs' M4 pins
top          M6      0.288 um, pair every 2.7 um    hub
top          M7      0.544 um, pair every 2.7 um    joins the hub and the partitions' M6 pins
top          M8, M9  2.0 um, pair every 6.25 um     mesh, one pair centered on each bump row and column
============ ======= ============================== ===========================================

The vias between M6 and M7 and between M8 and M9 take an explicit cut pitch (0.078 um and 0.114 um), because the default via arrays break the deck's cut spacing.

The static IR-drop limit of 2% of the supply on each rail is split between the levels, because their drops add. The partition may lose 0.6%, fed at its M6 pins, and the top 1.4%, fed at the bumps with each partition loaded at its pins with the power of its own workload run. The SRAM powers in the analysis are estimates, 2.5 mW for each ``fakeram_256x128`` and 1.5 mW for each ``fakeram_256x64``. In tile-route-14 the partition loses 0.24% on VDD and 0.28% on VSS, and the top loses 1.27% on VDD (in ``u_rhs1``) and 1.36% on VSS (in ``u_rhs2``).

Bump map
~~~~~~~~

The tile is fed from VDD and VSS bumps on a 50 um square grid. The bump in column i and row j, counted from 0 at the lower left corner of the box, is centered at (25 + 50i, 25 + 50j) um. It is VDD when i + j is even and VSS when it is odd. Bumps that fall in the notch are left out, which leaves 31 VDD and 30 VSS bumps. Each bump lands on an M9 pad 16 um square centered on it. The feed points of the drop analysis lie on every M9 strap of the bump's rail under its pad, five along the pad 3 um apart, and ``make bump-sources`` writes them from the top's floorplan database (465 for VDD and 450 for VSS in tile-route-14).

ECO at the routed database
--------------------------

``make final-LEVEL`` runs an ECO stage on each level's routed database before the final views. It reads its own extraction, repairs slews with a 15% margin and, when setup is below zero, setup to 5 ps above it by threshold swaps, sizing and buffers, and routes only the nets that changed. At the top it also repairs hold to 5 ps. At the top it leaves paths into the control registers out, for the reason given under Clock trees. The changed nets are routed in an OpenROAD session of their own, and a route that stops on a pin without an access point (DRT-1231) or ends with markers gives the nets concerned to a new session, up to four. A second detailed route in one session keeps the router's design from the first: in tile-route-7 it ended on 28 shorts, each between a changed net and an untouched one, which a new session on the same database routed clean.

The top then runs a pass with the slow corner alone, in which the control clock's latency is its own and every path can be repaired. It reads the sign-off constraints after its extraction, because the port budgets count from a reference register that the constraints pick by its arrival when they are read, and repairs setup on every path to 25 ps. It then looks for data nets over the slew limit with a straight run of more than 120 um. Each such net gets a driver of at least ``BUFx12f``, its guide segments below M6 that are longer than 120 um move to M6 or M7, and it is routed with the non-default rule ``LONG_DATA``, which makes M6 and M7 wires three times as wide (96 nm), a third of the resistance per um. Such a net runs where no row can take a buffer, and its wire's resistance limits the slew more than its driver does. In release 1.0's tile-route-8 two scan nets qualified, ``u_left_return/net22116`` and ``u_axi_regs/net22118``, with runs of 170.7 and 171.6 um through the 2.2 um between the south edge and ``u_rhs1``, and the pass changed 44 nets and took setup at ``SS_EOL`` from -39.2 ps to +20.8 ps. In tile-route-14 no net qualifies: the one run through that strip, ``u_axi_regs/net15198`` (170.4 um), is on M6 from the global-route stage and within the limit, and the pass only gave one driver the next drive for the two pins just over the limit, with setup at +40.2 ps before and after. The driver of any other net over the limit takes the next larger drive of its cell, since the routes of the first pass's changes can leave a few pins just over it (three in tile-route-11, up to 6.4 ps).

Two last passes load the fast corner alone, one with the func-mode constraints and one with the shift-mode constraints. With both corners loaded, as in the ECO's first session, the control clock gets the slow corner's latency up to its divider at the fast corner too, so hold from a control register reads better there than at sign-off: in tile-route-19 that session read +4.8 ps as the worst hold where sign-off read +2.0 ps, from ``u_axi_regs/sweep_count[2]`` into ``u_sweep_sequencer/sweeps_left[2]``. In shift mode the AXI4-Lite inputs count from ``core_clk``'s mean arrival and are taken by control registers behind the divider. OpenSTA passes no clock through a clock gate whose enable is held at 1, so the shift pass reads those constraints with the scan controls free, which gave sign-off's hold figures on the four worst paths of tile-route-17. In each pass every path with less than 6 ps of hold gets its cells swapped to RVT one at a time, from its endpoint back, which keeps every footprint and wire; the step after the ECO then repairs setup at ``SS_EOL`` wherever it is under 10 ps. In tile-route-17 the shift pass, then at a 2 ps margin, swapped four buffers on ``axi_awaddr[5]`` and ``axi_awaddr[7]`` into ``u_axi_regs/write_index`` and took hold from -0.8 to +2.5 ps; those paths had 275 ps of setup at ``SS_EOL``. On tile-route-19's ECO database the func pass swapped ``u_sweep_sequencer/_762_`` and the launching register ``u_axi_regs/sweep_count[2]`` to RVT and took hold from +2.0 to +9.7 ps (a trial outside the build).

At the top a step of its own follows the ECO (``make skew-dslash_tile``) before the final views. It loads the slow corner alone and, when setup is under 10 ps, repairs setup to 10 ps with buffer removal too, which the ECO's slow-corner pass does not use, and routes the changed nets as the ECO does. A register that then still ends a path from an input port under 10 ps gets one or two ``BUFx12f`` ahead of its clock pin, while its clock stays within 25 ps after the mean of the top's core registers. It times no hold; sign-off judges hold on its database. In tile-route-19 it removed 13 buffers, added 4 and resized 7, needed no skew buffer, and took setup at ``SS_EOL`` from -3.4 to +28.2 ps.

Main sizes and margins
----------------------

Outline
~~~~~~~

The partition's width is set by its bank row. Eight banks of 16.72 x 84 um make 133.76 um, and the 28 um left in a core of 161.76 um give each of the eight pin edges 3.5 um, which is three inner channels of 7 um and two end channels of 3.5 um. The height follows from the area. In rhs-route-6 the synthesized netlist has 27,809 cells of 3,522 um2, and with the banks' 11,236 um2 that is 14,758 um2. At the starting utilization of 54% this needs a core 14,758 / (0.54 x 161.76) = 169.0 um high, which the 2.16 um grid of rows, sites and M4 and M5 tracks makes 170.64 um (53.47%). With a core margin of 2.16 um the die is 166.08 x 174.96 um. After placement, repair and the clock tree, the cells take 4,437 um2 and the core is 57.3% full.

The tile's box is three slots, two channels and two margins wide, 3 x 166.08 + 2 x 10 + 2 x 2.16 = 522.56 um, and two slots, one channel and two margins high, 2 x 174.96 + 10 + 2 x 2.16 = 364.24 um. The 2.16 um grid makes these 522.72 x 365.04 um (190,814 um2, against the goal of 193,530 um2). The notch starts at two thirds of the width and three fifths of the height on the same grid, at x = 349.92 um and y = 220.32 um, so it is 172.8 x 144.72 um (33.1% of the width, 39.6% of the height) and the L is 165,806 um2. The top's own cells take 2,564 um2 and the hub's four SRAMs 2,809 um2 (tile-route-14), far less than the hub's slot and strip. The slot size is set by the partitions, not by the hub.

Channels
~~~~~~~~

A channel between partitions must be at most 12 um wide. The vertical channels bring the AXI4-Lite port and the clock, reset and scan ports from the south edge to the hub, and their mouths hold those pins at two M5 tracks (0.096 um). The AXI4-Lite port's 98 pins need 9.41 um, so the channels are 10 um wide. The 26 clock, reset, scan and phase pins take 2.5 um of the right mouth. The notch's edges hold their pins at four tracks (0.192 um). The 387 link and vector pins need 74.3 um of the vertical edge's 144.72 um, and the 132 result and credit pins 25.3 um of the horizontal edge's 172.8 um.

Strap pitch
~~~~~~~~~~~

The tile draws 390 mA in the workload at ``SS_EOL`` (245.59 mW at 0.63 V, tile-route-20), about 12.5 mA for each VDD bump and 13.0 mA for each VSS bump. A partition draws 88 mA (55.36 mW, rhs-route-14). The budgets are 1.4% of 0.63 V at the top, 8.8 mV, and 0.6% in the partition, 3.8 mV.

The kit's extraction rules give M8 and M9 about 0.34 and 0.36 ohm a square, as resistive as M7 (0.40 ohm), and both are at most 2 um wide, so only the part of the layer that the straps cover lowers their resistance. With a 2 um strap of each rail every 6.25 um, each rail sees about 1.1 ohm a square. The bumps of one rail stand one per 5,000 um2. A sheet of resistance R per square, fed at pads of radius a (9.0 um for a pad 16 um square) and loaded evenly out to the radius b of that area (39.9 um), drops about I R (ln(b/a) - 1/2) / 2 pi, which is 2.1 mV for 12.7 mA, a quarter of the top's budget. By the same estimate a 1.6 um pair every 25 um, at about 5.4 ohm a square, would drop 11 mV, more than the whole budget.

The rest of the top's drop lies where each partition's 88 mA enters the top's grid at its 32 M6 pin straps of each rail, and under the link SRAMs, which stand about 60 um from the nearest VSS bumps. Those pitches were set by measurement on one placement with the mesh above (run tile-ir-grid). With M7 pairs every 10.8 um the top lost 2.62% on VDD, every 5.4 um 1.78%, and every 2.7 um 1.28% on VDD and 1.52% on VSS, and hub M5 and M6 pairs every 2.7 um then brought VSS to 1.35%.

In the partition, the M5 pair pitch of 2.7 um puts at least two straps of each rail across each 7 um pin channel, where the drop is worst. The worst points of rhs-route-6 lie at the top of the bank row in the left end channel (VDD) and the channel between the second and third pairs (VSS). The M6 pairs every 5.4 um give 32 supply pins of each rail, about 2.8 mA a pin.

Clock insertion and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The core period is 909 ps, and 30 ps of setup uncertainty leave 879 ps a stage. Sign-off keeps every port register within 5% of its clock's period of that clock's mean, 45.45 ps on ``core_clk`` and 90.9 ps on ``ctrl_clk``, because the port budgets count from the mean.

================================================ ================== ==================================
Item                                             ``SS_EOL``         Run
================================================ ================== ==================================
partition registers behind the pin, mean         277.4 ps           rhs-route-14, abstract
partition registers, earliest and latest         230.3 and 283.0 ps rhs-route-14, Liberty view
partition port registers, spread from the mean   14.7 ps            rhs-route-14, sign-off
top port registers on ``core_clk``, mean         631.5 ps           tile-route-20, sign-off
top port registers on ``core_clk``, spread       41.5 ps            tile-route-20, sign-off
control port registers, mean                     623.5 ps           tile-route-20, sign-off
control port registers, spread                   61.5 ps            tile-route-20, sign-off
partitions against the top's registers           +0.4 to +8.6 ps    tile-route-20, clock tree forecast
control registers behind the divider             220.2 ps           tile-route-20, clock tree estimate
useful skew at the stream inputs' registers      up to about 36 ps  one buffer on 6 of 16 leaves, tile-route-20
================================================ ================== ==================================

The top's registers come within 8 ps of the latest partition's, and an early partition within half a delay buffer's step, about 11 ps, of the top's, on the forecast. In tile-route-20, as in tile-route-19, the top got two stages, ``u_rhs1`` and ``u_rhs2`` two delay buffers each, and ``u_rhs0`` and ``u_rhs3`` none. The divider and its input wire take about 45 ps, so the divider is fed from a core tree net that arrives about 45 ps plus the control tree's depth ahead of the core registers' mean. In sign-off the control port registers' mean lies 8.0 ps before the core's (tile-route-20).

Margins
~~~~~~~

======================================= ============ ===========================================================
Item                                    Value        Reason and result
======================================= ============ ===========================================================
setup uncertainty                       30 ps        jitter and margin, every mode and corner
hold uncertainty                        10 ps
derate, cells and nets                  5%           on-chip variation, early and late
derate, SRAMs                           10%          typical-only timing view
max transition, clocks                  60 ps        every corner
max transition, data                    110 ps       every corner
partition port budget                   455 ps       half of 909 ps on each side, because both sides register
flow setup margin, top                  20 ps        sign-off reads the extracted routes about 10 ps below the
                                                     flow's estimate
ECO setup margin                        5 ps         on the ECO's own extraction
slow-corner ECO setup margin, top       25 ps        flat timing's reference register arrives 16 ps after
                                                     sign-off's (611.5 against 595.4 ps, tile-route-6)
flow hold margin, partition             20 ps        sign-off reads FF hold about 9 ps below the flow's estimate
flow hold margin, top                   15 ps        at the clock tree, but 5 ps on scan inputs fed from
                                                     their own leaf; 5 ps after global routing and in the ECO
flow hold, AXI4-Lite inputs             -20 ps       shift mode times them from the core clock's mean; without
                                                     it, -3.3 and -7.7 ps at FF (tile-route-9, tile-route-11)
flow hold, core to control              110 ps       minimum delay without clock latency, flow only
flow hold, control to core              80 ps        minimum delay without clock latency, flow only
======================================= ============ ===========================================================

The flow's hold figures are flow settings, not sign-off exceptions, and sign-off judges every path at 0 ps with the 10 ps uncertainty. The results are thin (tile-route-20). Setup at ``SS_EOL`` is +28.3 ps in the partition, +26.3 ps at the top and +24.2 ps flat. Hold at FF is +6.1 ps in the partition, +7.0 ps at the top, on the path from the control register file into the sweep sequencer, and +4.3 ps flat, from a partition's result output into the right return stage.
