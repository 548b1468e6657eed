Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each row gives a case that failed on the plan as first written, how serious it was, the fix that is now in the specification, and the test or run that shows the fix holds. Rows R1 to R10 come from the first review, rows S1 to S4 from a second one.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - After a long fabric stall the router sends flits in consecutive cycles while a site is broadcast. A link SRAM read every cycle leaves room for 0.75 flit a cycle, so about 55 flits would need staging and later sites use wrong links.
     - serious
     - The broadcast reads a whole 256-bit row every fourth cycle, flits are written in the other three, the router sends at most three flits in four cycles, staging holds two flits, and a flit beyond its credits or the rate sets an error flag.
     - bench runs ``stalls`` and ``link_errors``
   * - R2
     - A core reset in mid-traffic. A registered ``vec_ready`` still takes a word at the next edge, the credits of buffered flits never return, and flits still in flight become the links of the first new sites.
     - serious
     - Ready and valid outputs are 0 while their domain is in reset. ``crd_link_up`` is low in reset and for 1,024 cycles after, the router clears its credits, the tile discards flits and returns 256 credits after link-up, and the streams restart at a sweep start.
     - bench run ``core_reset``
   * - R3
     - At three lanes, hops split as 6, 5 and 5 take 54 cycles a site, 89% of the stated rate.
     - serious
     - At ``LANES`` = 3 each lane takes one color row of every hop (48 cycles) and the broadcast is 96 bits wide.
     - trial synthesis cell counts in the runs table, and the ``workload`` run at the chosen ``LANES``
   * - R4
     - A plane-wide alignment exponent shifts every product of a site with small neighbors out of range when one vector elsewhere in the window is large, and the model agrees with the RTL, so no test notices.
     - serious
     - The reference exponent is the largest among the site's own 16 neighbors, found by a look-ahead one site ahead and latched at ``site_go``.
     - bench run ``pointsource``, and the model's check against double precision within the stated bound
   * - R5
     - An unreset divider enable leaves ``ctrl_clk`` unknown. Reset open, it runs at 1.1 GHz in reset. Reset closed, both resets released together give the control registers no edge in reset.
     - serious
     - The enable resets closed, the AXI ready outputs are 0 while ``ctrl_clk`` is stopped, the valid outputs are 0 while it is stopped with the control domain in reset, and the control reset is held until two control edges have passed in reset.
     - bench runs ``ctrl_reset``, ``both_resets`` and ``power_up``, the four-state simulation after reset, and ``make power-up`` from random start states
   * - R6
     - A 16 x 16 multiply with its final add is about 19 logic levels, which misses 879 ps at the slow aged corner even in SLVT, and an all-SLVT multiplier breaks the 32% cap.
     - serious
     - The multiply ends in carry-save form, the combine stage does the 4:2 compression and the one 33-bit add, and the multipliers are LVT.
     - placed timing at ``SS_EOL`` and the SLVT share in the runs table
   * - R7
     - 24,000 cells and eight SRAMs at 54% need a core of about 162 um square, which a 160 um slot less a channel cannot hold, and the bank row leaves 2 to 4 um pin channels.
     - serious
     - The partition is sized from its area, the box grows to about 518 x 342 um, the bank row keeps about 7 um inner channels, and write data and addresses are shared buses.
     - the floorplan check in CI, and global route overflow of the partition
   * - R8
     - A one-cycle core event between control edges is never seen, and a one-control-cycle command is seen at two core edges, so a start can act twice.
     - minor
     - Core events stay set until a control edge samples them, and control commands are taken once, in the core cycle that ``ctrl_phase`` marks.
     - bench run ``registers`` (START at both phase alignments)
   * - R9
     - For the first output plane, plane -2 may be taken only after output plane -7 completes, which never happens.
     - minor
     - The first eight planes of a sweep fill the banks with no rotation condition.
     - bench run ``two_sweeps``
   * - R10
     - Counted from the first vector word, two output planes take about 86 cycles a result at full rate, which fails the target.
     - minor
     - The window runs from the first site issue of the first of two output planes to the last result word of the second.
     - bench run ``workload``, figure ``cycles_per_result``
   * - S1
     - The next sweep's first planes fill the banks while the last output plane of the current sweep still reads them, because the start-of-sweep exemption ignores the window.
     - serious
     - A new sweep's words are taken only once every partition has read the last site of the previous sweep.
     - bench run ``two_sweeps`` with the source offering the second sweep early
   * - S2
     - After a core reset alone, the router still holds old vector words, which the tile takes as the start of the new sweep.
     - serious
     - While ``crd_link_up`` is low after a core reset, vector words are taken and discarded. The router stops both streams when link-up falls, and the low time covers the drain of both.
     - bench run ``core_reset``
   * - S3
     - An asynchronous core reset just before a control edge drops ``axi_bvalid`` while the slave still completes the handshake, so the master loses the response.
     - serious
     - Both resets synchronize assertion as well as release. ``ctrl_clk`` stops on a core edge, and the AXI outputs are held at 0 only from the core edge after the last control edge.
     - bench run ``ctrl_reset``
   * - S4
     - The top's IR-drop analysis gives the four partitions no load, so the mesh that feeds 80 mW of their SRAMs is analyzed at a small part of its current.
     - serious
     - The top's power configuration loads each ``dslash_rhs`` with the partition's own power from its workload run, SRAMs included.
     - top sign-off ``ir`` check (not run yet)
