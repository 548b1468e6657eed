Interface
=========

Mataram-DSLASH applies the HISQ staggered Dirac operator to four right-hand sides (RHS) at once. It takes odd-site color vectors on the vector stream and fat and long links on the credit link, and returns even-site color vectors on the result stream. This page gives everything that can be seen at the ports and registers of the top ``dslash_tile``, and the few internal rules that you need to predict its results to the bit. At the configured size (``LANES`` = 2) each RHS yields one result every 72 ``core_clk`` cycles.

Numbers and formats
-------------------

Vector word
~~~~~~~~~~~

A vector word holds one color vector of one site. The same format is used on ``vec_data`` and ``res_data``.

======== ======================= ==========================================================
Bits     Field                   Meaning
======== ======================= ==========================================================
15:0     ``c0_re``               color 0, real part, two's complement mantissa
31:16    ``c0_im``               color 0, imaginary part
47:32    ``c1_re``               color 1, real part
63:48    ``c1_im``               color 1, imaginary part
79:64    ``c2_re``               color 2, real part
95:80    ``c2_im``               color 2, imaginary part
103:96   ``exponent``            unsigned, bias 128, shared by the six mantissas
105:104  ``rhs``                 right-hand side, 0 to 3
127:106  reserved                ignored on input, 0 on output
======== ======================= ==========================================================

A mantissa ``m`` with exponent ``e`` stands for the value ``m * 2^(e - 128 - 15)``, so every component lies in [-1, 1) times ``2^(e-128)``.

Link element
~~~~~~~~~~~~

A link element is one complex entry of a 3x3 link matrix, with the staggered phase and, for long links, the Naik coefficient already folded in by the producer.

======== ========== ================================================
Bits     Field      Meaning
======== ========== ================================================
15:0     ``re``     two's complement, 13 fraction bits (Q3.13)
31:16    ``im``     two's complement, 13 fraction bits (Q3.13)
======== ========== ================================================

An element ``l`` stands for ``l * 2^-13``, so entries lie in [-4, 4).

Lattice, sites and addresses
----------------------------

The lattice is swept along t. Each plane is 8 x 8 x 8 in (x, y, z) and wraps periodically in x, y and z. A site is even when x + y + z + t is even. Each plane holds 256 odd and 256 even sites, and both are addressed alike::

    address = 32 * z + 4 * y + (x >> 1)

For a given address, x is ``2 * (address & 3) + ((y + z + t + parity) & 1)``, where parity is 0 for an even site and 1 for an odd site. Within a plane, sites are always taken in increasing address order. This is the site order of both the vector stream (per RHS) and the result stream.

The operator
------------

For an even site s in plane t the tile computes, for each RHS::

    r(s) = sum over the 16 hops h of  sign(h) * W(h, s) * v(n(h, s))

Hops 0 to 7 are fat links at distance 1 and hops 8 to 15 are long links at distance 3. For hop h, the direction is ``mu = (h mod 8) >> 1`` (0 = x, 1 = y, 2 = z, 3 = t) and the sense is ``h & 1`` (0 forward, 1 backward). The neighbor ``n(h, s)`` is ``s + d * mu`` forward and ``s - d * mu`` backward, with d = 1 or 3, wrapped in x, y and z. Neighbors in t lie in planes t - 3, t - 1, t + 1 and t + 3. Forward hops have sign +1 and use the matrix W as sent. Backward hops have sign -1 and use the complex conjugate of each element as sent. The producer sends a backward hop's matrix already transposed (the elements of U(s - d * mu) in column order), so the tile only conjugates and negates.

Each of the 16 x 9 = 144 terms is a complex product of one link element ``W[row][col]`` and component ``col`` of the neighbor vector, added into component ``row`` of the result.

Bit-exact arithmetic
~~~~~~~~~~~~~~~~~~~~

The model and the RTL agree to the bit. All shifts below are arithmetic (they round toward minus infinity).

1. **Reference exponent.** ``E`` is the largest exponent among the 16 neighbor vectors of the site.
2. **Product.** For vector component ``a`` (mantissas ``ar``, ``ai``) and link element ``b`` (``br``, ``bi``), the 33-bit sums are ``pr = ar*br - ai*bi`` and ``pi = ar*bi + ai*br`` for a forward hop, and ``pr = ar*br + ai*bi`` and ``pi = ai*br - ar*bi`` for a backward hop. No rounding occurs.
3. **Alignment.** With ``d = E - e`` for the neighbor's exponent ``e`` (never negative), each of ``pr`` and ``pi`` is sign-extended to 40 bits and shifted right by ``min(d, 39)``.
4. **Accumulate.** The aligned value is added to the 40-bit accumulator of its row, or subtracted for a backward hop (negate after the shift). The 48 terms of one component cannot overflow 40 bits.
5. **Width.** ``w`` is the smallest width in bits of a two's complement number that holds all six accumulated values (1 to 40). The shift is ``k = max(0, w - 16)``.
6. **Rounding.** Each value becomes ``(v + 2^(k-1)) >> k`` for k > 0, or ``v`` for k = 0. A result of 32768 becomes 32767.
7. **Exponent.** The result exponent is ``E + k - 13``. Below 0, the result is all zero with exponent 0. Above 255, the exponent is 255 and each mantissa becomes 32767, -32768 or 0 by the sign of its rounded value.

Against an exact evaluation of the same inputs, each result component differs by at most ``2^(E-128-28) * 48 + 2^(E_r-128-15)``, where ``E_r`` is the result exponent, wherever step 7 does not saturate or flush. The first term bounds the 48 truncations in the alignment of one component. The second is one result step, because the rounding of step 6 is half a step and the clamp of 32768 to 32767 can add the other half. A result is also normalized: ``E_r`` is at least ``E - 13``, and where it is larger, some mantissa has a magnitude of at least 2^14. An all-zero result that is not flushed keeps the exponent ``E - 13``.

Clocks and phase
----------------

========== ======== ======================================================================
Clock      Period   Use
========== ======== ======================================================================
core_clk   909 ps   every port except ``axi_``; 10 ns in scan shift
ctrl_clk   1818 ps  internal, every second ``core_clk`` edge, clocks the AXI4-Lite port
========== ======== ======================================================================

``ctrl_clk`` is ``core_clk`` passed by a clock gate whose enable toggles on each core edge. A ``core_clk`` rising edge is a control edge when ``ctrl_phase`` was 1 in the core cycle before it. The AXI4-Lite master must launch and sample on control edges only. In scan mode (``scan_mode`` = 1) ``ctrl_clk`` follows ``core_clk``.

Ports
-----

============================ ====== ======= ==================================================
Port                         Dir    Width   Function
============================ ====== ======= ==================================================
core_clk                     in     1       core clock
core_rst_n                   in     1       core reset, active low
ctrl_rst_n                   in     1       control reset, active low
lnk_valid                    in     1       a link flit is on ``lnk_data``
lnk_data                     in     256     link flit, eight elements
crd_valid                    out    1       one credit returned
crd_link_up                  out    1       the link buffer is live
vec_valid                    in     1       a vector word is on ``vec_data``
vec_ready                    out    1       the tile takes the word in this cycle
vec_data                     in     128     vector word
res_valid                    out    1       a result word is on ``res_data``
res_ready                    in     1       the sink takes the word in this cycle
res_data                     out    128     result word
axi_awvalid, axi_awready     in/out 1       AXI4-Lite write address handshake
axi_awaddr                   in     8       write address (byte address)
axi_wvalid, axi_wready       in/out 1       write data handshake
axi_wdata, axi_wstrb         in     32, 4   write data and byte strobes
axi_bvalid, axi_bready       out/in 1       write response handshake
axi_bresp                    out    2       write response
axi_arvalid, axi_arready     in/out 1       read address handshake
axi_araddr                   in     8       read address (byte address)
axi_rvalid, axi_rready       out/in 1       read data handshake
axi_rdata, axi_rresp         out    32, 2   read data and response
ctrl_phase                   out    1       marks the control edges, on ``core_clk``
scan_en                      in     1       scan shift enable
scan_mode                    in     1       test mode: bypasses reset synchronizers, opens the clock gates
scan_in                      in     10      scan chain inputs
scan_out                     out    10      scan chain outputs
============================ ====== ======= ==================================================

AXI4-Lite has no PROT signals here, because the register file does not use them. Every ``lnk_``, ``vec_``, ``res_``, ``crd_`` and ``ctrl_phase`` signal is launched and captured on ``core_clk`` with 360 ps outside the tile. Every ``axi_`` signal is launched and captured on control edges with 1,000 ps outside the tile.

Vector stream
-------------

A word is transferred in a cycle in which ``vec_valid`` and ``vec_ready`` are both 1. The source must hold a word and ``vec_valid`` until it is taken. ``vec_ready`` is registered and decided from the waiting word's ``rhs`` field, so it rises at the earliest one cycle after a word is presented and is 0 in the cycle after each transfer. Outside the discard period after a core reset, the tile therefore takes at most one word every two cycles, which is nine times the rate that the operator needs at ``LANES`` = 2.

A sweep of N planes (register ``SWEEP_PLANES``) carries planes 0 to N - 1, and yields output planes 3 to N - 4. For each plane, it carries 256 words for each of the four RHS, each RHS in site order (odd sites). The four RHS of a plane may interleave freely, but every word of plane p must come before any word of plane p + 1. The tile can hold eight planes: word p of an RHS is stored in bank p mod 8 of that RHS's partition.

The tile takes words as follows:

- Words are taken only while a run is active (``STATUS.BUSY``) and the link is up, apart from the discard period after a core reset (see Resets).
- The first eight planes of a sweep are taken without waiting, once the window is idle, that is, once every partition has finished reading the last site of the previous sweep.
- From plane 8 on, words of plane p are taken only after all reads of output plane p - 5 are finished, because plane p overwrites plane p - 8.
- A word of an RHS that has already completed plane p, while another RHS has not, breaks the order rule. The tile then holds ``vec_ready`` low for that word until a core reset, because the missing words cannot pass it. ``STATUS.VEC_ORDER_ERR`` is set once for that word, and a W1C write clears it even while the word still waits.
- After the N planes of a sweep, words of the next sweep (if the run has one) wait until the window is idle.

Link and credits
----------------

A flit is transferred in each cycle in which ``lnk_valid`` is 1. There is no ready: the router may send only while it holds a credit, and it spends one per flit. The link buffer holds 256 flits, so the router holds 256 credits after link-up.

Each site needs 144 link elements, 18 flits, and they come in the order in which the sites are issued. Flits may come before START, and they then serve the run's first sites. Element j of a site (j = 0 to 143) is in flit j >> 3, bits ``32 * (j & 7) + 31`` down to ``32 * (j & 7)``. At ``LANES`` = 2, element ``j = 2 * i + lane`` serves lane ``lane`` in cycle i of the site (i = 0 to 71), where lane 0 computes hops 0 to 7 and lane 1 hops 8 to 15, each hop in row-major order of its nine elements::

    hop = 8 * lane + i / 9,  row = (i mod 9) / 3,  col = i mod 3

For other values of ``LANES``: at 1, j = i, hop = i / 9 with row and col as above (144 cycles); at 3, j = 3 * i + lane, hop = i / 3, row = lane, col = i mod 3 (48 cycles).

Link rate rule. The router must send at most three flits in any four consecutive cycles at ``LANES`` = 1 and 2, and at most five flits in any eight consecutive cycles at ``LANES`` = 3, because the single-port link SRAMs are also read for the broadcast. A flit that breaks the rule (the fourth in four cycles, or at ``LANES`` = 3 the sixth within eight cycles) sets ``STATUS.LINK_RATE_ERR``, and a flit sent without a credit sets ``STATUS.LINK_CREDIT_ERR``. A flit without a credit is dropped. A flit that breaks the rate rule is still stored while the staging has room. Either way, later sites may use wrong links. Flits that arrive while ``crd_link_up`` is 0 are discarded without an error flag.

Credit return. ``crd_valid`` returns one credit per cycle in which it is 1. A flit's credit is returned after the flit has been read from the buffer for its broadcast. At full rate the tile covers a fabric round trip (from ``crd_valid`` to the flit that spends that credit arriving at ``lnk_data``) of up to 1,900 ``core_clk`` cycles at ``LANES`` = 1, 900 at ``LANES`` = 2 and 550 at ``LANES`` = 3.

Link-up. ``crd_link_up`` is 0 during a core reset and for 1,024 cycles after the tile leaves reset. While it is 0 the router must clear its credit count and the tile discards every flit. In the cycle after it rises, the tile starts to return all 256 credits, one per cycle. The router must stop both streams when ``crd_link_up`` falls, and restart them at the start of a sweep after it rises.

Result stream
-------------

A word is transferred in each cycle in which ``res_valid`` and ``res_ready`` are both 1, and ``res_valid`` and ``res_data`` hold until then. For each site the four RHS come in order 0, 1, 2, 3, each with its ``rhs`` field. Sites come in site order, plane by plane. ``res_ready`` may stay low for any time. The tile then stops issuing sites once its result buffers are full, and no result is lost.

Registers
---------

The AXI4-Lite port is 32 bits wide. Every register is at a word address. Byte strobes are honored on every writable field.

======= ================ ====== ============ ====================================================
Offset  Name             Access Reset        Fields
======= ================ ====== ============ ====================================================
0x00    ID               RO     0x44534C02   bits 31:8 0x44534C, bits 7:0 ``LANES``
0x04    CTRL             WO     0            bit 0 START: writing 1 starts a run
0x08    STATUS           R/W1C  0            see below
0x0C    SWEEP_PLANES     RW     16           bits 7:0 N, planes per sweep; writes below 8 store 8
0x10    SWEEP_COUNT      RW     1            bits 7:0 sweeps in a run; a write of 0 stores 1
0x14    SITES_DONE       RO     0            bits 23:0 results of RHS 0 sent since START
0x18    RUN_CYCLES       RO     0            bits 31:0 core cycles from START to the run's end
======= ================ ====== ============ ====================================================

STATUS fields:

===== ================== ====== ==============================================================
Bit   Name               Access Meaning
===== ================== ====== ==============================================================
0     BUSY               RO     a run is active (START taken, last result word not yet sent)
1     DONE               W1C    a run has ended
2     LINK_CREDIT_ERR    W1C    a flit came without a credit
3     LINK_RATE_ERR      W1C    a flit broke the link rate rule
4     VEC_ORDER_ERR      W1C    the vector stream broke the plane order rule
5     LINK_UP            RO     the value of ``crd_link_up``
===== ================== ====== ==============================================================

Bits that the tables do not list read 0, and reading CTRL returns 0. Address bits 1:0 are ignored, and since every writable field lies in byte 0, only ``axi_wstrb[0]`` has an effect. An address beyond 0x1B returns SLVERR on reads and writes, and a write to a read-only register is ignored with OKAY. SWEEP_PLANES and SWEEP_COUNT are copied when a run starts, so a write during a run acts at the next START. A START while BUSY is ignored.

Meeting requests
~~~~~~~~~~~~~~~~

- A read and a write of the same register in the same control cycle: the read returns the value from before the write.
- A hardware event and a W1C write of the same STATUS bit in one control cycle: the bit stays set.
- The write address and write data channels may arrive in either order. The write takes effect, and ``axi_bvalid`` rises, at the first control edge after the one at which both channels have been taken. The slave holds one write address and one data beat. ``axi_awready`` and ``axi_wready`` are 0 while a write response is waiting.
- One read is answered at a time: ``axi_arready`` is low while ``axi_rvalid`` is high.
- A START and a run's end in the same cycle cannot meet, because START while BUSY is ignored.
- STATUS reads DONE and the error bits as set while their event is still waiting in the core domain, so BUSY = 0 and DONE = 0 are never read together at the end of a run.
- SITES_DONE and RUN_CYCLES count in the core domain. START and a core reset clear them, and a control reset alone does not. START is taken at the first control edge after its write takes effect, and RUN_CYCLES counts the core edges after that edge, through the edge at which the run's last result word is transferred.
- START is taken whenever the tile is not BUSY, also while the link is down.

Run and throughput
------------------

A run starts at START. It carries ``SWEEP_COUNT`` sweeps of N planes each, and ends when its last result word has been transferred. Until then BUSY stays 1 and the run does not set DONE, however long ``res_ready`` is held low. While a site of output plane t is computed, each partition reads planes t - 3 to t + 3 from seven banks, and fills plane t + 4 into the eighth.

The tile issues a site to the four partitions at once, when the link buffer holds the site's 18 flits, every partition has the neighbor exponents of that site and room for its result, and a site time of 144 / ``LANES`` cycles (72 at ``LANES`` = 2) has passed since the previous site. A site of the next output plane can start as soon as plane t + 4 of the current one is complete in every partition.

At ``LANES`` = 2 the window's timing can be seen at the ports while ``res_ready`` is held at 1:

- A bank is released 20 cycles before the result word of RHS 0 for site 255 of the last output plane that reads it leaves. The first word of plane p (p of 8 or more) is never taken earlier than 20 cycles before that word of output plane p - 5.
- At a sweep boundary the lead is 18 cycles: the first word of the next sweep's plane 0 is never taken earlier than 18 cycles before that word of the previous sweep's last output plane.
- An output plane t that waited for plane t + 3 sends its first result word at most 121 cycles after the last word of plane t + 3 was taken, because the last word reaches the partitions 4 cycles after it is taken, their report is back at the sequencer 22 cycles later, a site's first result word leaves 92 cycles after the site is issued, and the wait for an issue slot adds up to 3 cycles.

Throughput is measured from the first site issued for the first of two consecutive output planes to the last result word of the second, with the vector source sending one word per cycle when allowed, the link source at the rate rule with the round trip given under Link and credits, and ``res_ready`` held at 1. It must be at most 144 / ``LANES`` / 0.95 cycles per result, 95% of the stated rate: 151.58 at ``LANES`` = 1, 75.78 at ``LANES`` = 2 and 50.53 at ``LANES`` = 3. Under those conditions, consecutive sites of one output plane are issued exactly one site time apart, and the result words of one RHS for consecutive sites of a plane leave exactly one site time apart. The preload of the first seven planes is outside that window.

Resets
------

Both resets are active low, asynchronous at the pins, and taken in by two-stage synchronizers on ``core_clk``. Assertion and release are both synchronized, so a reset takes effect at the second ``core_clk`` edge after the pin falls, and ends at the second edge after it rises. The core domain is *in reset* between those edges. The control domain is in reset from the first control edge after its synchronizer asserts until the second control edge after the synchronizer releases, so apart from the core-reset cases below, every AXI4-Lite output changes on a control edge. Every ready and valid output of a domain is 0 while that domain is in reset.

==================== ============================= ============================================
Reset                Minimum low time              Clears
==================== ============================= ============================================
core_rst_n           4 ``core_clk`` cycles         all core logic: link buffer, partitions,
                                                   vector and result buffers, run state
ctrl_rst_n           4 ``core_clk`` cycles         register file and AXI4-Lite slave
==================== ============================= ============================================

At power-up both resets must be low together for at least their minimum time.

Core reset alone.

- The run ends without DONE, a START written in the control cycle in which ``ctrl_clk`` stops is kept and acts at the first control edge after the reset, every buffer is emptied, and results in flight are lost. The register file keeps its values.
- ``ctrl_clk`` stops during the reset, because the divider enable is reset closed. ``ctrl_phase`` still toggles at the edge at which the reset takes effect and is 0 from the next core edge, which can therefore be one more control edge. It toggles again from the first core edge after the reset ends.
- The AXI4-Lite ready outputs (``axi_awready``, ``axi_wready``, ``axi_arready``) are 0 from the core edge after the last control edge before the reset until the first control edge after it, so a master can see them at 1 again from the second control edge after the reset. ``axi_bvalid``, ``axi_rvalid``, ``axi_bresp``, ``axi_rresp`` and ``axi_rdata`` keep the values of the last control edge before the reset. A response in flight therefore stays valid at every control edge until its handshake, as AXI4 requires, and the transaction completes after the reset.
- ``crd_link_up`` is 0 during the reset and for 1,024 cycles after it. In that time ``vec_ready`` is 1 and every vector word is taken and discarded, so that words that the fabric held for the old sweep are drained. ``vec_ready`` is 0 while the tile is in reset.
- The streams restart at a sweep start: software must write START again.

Control reset alone.

- The register file returns to its reset values, and a transaction in flight is lost, also one whose handshake completes on the control edge at which the reset takes effect. The AXI4-Lite valid, ready and response outputs are 0 while the control domain is in reset. ``axi_rdata`` is not reset and keeps the last read data.
- A START is taken only while the synchronized control reset is released, so a START written on the control edge at which the reset takes effect, or after, has no effect. A START whose write takes effect on the last control edge before the reset takes effect is lost as well, with its write response, because it would be taken at the edge at which the reset takes effect.
- The control domain stays in reset until at least two control edges have passed in reset, even if ``ctrl_clk`` is stopped by a core reset at the same time.
- A run in progress continues with the values copied at its START. Its DONE is lost: a run that was in progress at any time during a control reset never sets DONE. Core logic takes START only from a control domain out of reset. An error event that occurs while the control domain is in reset is lost.

Both resets together give both behaviors, except for ``axi_bvalid`` and ``axi_rvalid``, which a core reset alone keeps and a control reset clears. At power-up, and whenever the control reset takes effect while a core reset holds ``ctrl_clk``, both are 0 from the core edge after the one at which the control reset takes effect until a request has been answered, whichever reset is released first. That edge need not be a control edge: while the control domain is in reset, a valid output may fall between control edges, which AXI4 allows in reset. The control domain leaves reset only after ``ctrl_clk`` has run again.

Core and control domains
------------------------

The two clocks come from one source, so every transfer between them is timed by static timing analysis. A command from the control domain (START) is taken once, in the core cycle that the phase marks. A core event for the control domain (the end of a run, an error) stays set until a control edge has sampled it, also across a core reset. A run that ended, or a flit that broke a link rule, in the last cycles before a core reset still sets its STATUS bit, which reads 1 after the reset. A core reset does not clear a held event, and a control reset does.
