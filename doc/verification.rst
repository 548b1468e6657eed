Verification
============

The self-checking testbench drives the tile's ports from the interface description and compares every result word with the bit-exact model. Its twelve runs take about 13 s together (figure ``rtl_simulation_s`` of ``signoff run signoff/dslash_tile.toml --only bench,mutants,coverage``, run beside a partition run). Sign-off draws 50 mutants at each level and requires the runs to catch 26 of the 30 drawn over all modules and 14 of the 20 drawn in control logic. They catch 28 and 19 at the top and 28 and 15 in the partition, as ``signoff run signoff/dslash_tile.toml --only mutants`` and ``signoff run signoff/dslash_rhs.toml --only mutants`` report.

Three runs take a second test after the first, because sign-off takes at most twelve runs: ``stalls,run_end``, ``core_reset,reset_events`` and ``power_up,registers,core_reset_response``. A later test of a run asserts both resets again before it starts.

- ``run_end`` holds ``res_ready`` at 0 with three sites left, until both entries of every result FIFO are full and the last site waits for room, and releases it in each of the four cycles of the issue period in turn. It reads STATUS until the run's last result word has left, and writes START between the drain of the buffered sites and the last site's results. BUSY must read 1 and DONE 0 before the last word, every START must be ignored, and RUN_CYCLES and SITES_DONE must be exact.
- ``reset_events`` lets a core reset take effect at the edge after the run's last result word, with that edge a control edge or not, and sends a flit without a credit in each of the four cycles before a core reset, at both phases. DONE or LINK_CREDIT_ERR must read 1 after the reset.
- ``power_up`` holds both resets low together from time zero, releases ``ctrl_rst_n`` and then ``core_rst_n`` 157 cycles later, with ``axi_bready`` and ``axi_rready`` at 1 and no request until the link is up. ``axi_bvalid`` and ``axi_rvalid`` must be 0 at every core edge from the fourth, the edge after the valid outputs are closed. The plain bench starts every register at 0 and cannot show a valid left over from power-up, so ``make power-up`` (part of ``make ci``) builds the bench from the RTL with Verilator's random start values and runs ``power_up`` from 64 start states, all of which must pass. ``make test-power-up`` runs it on a copy of the RTL without the valid outputs' power-up gate, where 3 of the 64 start states fail. Sign-off's gate-level runs take it from their own random starts and from all ones.
- ``core_reset_response`` leaves a write response and a read response waiting across a core reset alone, with ``axi_bready`` and ``axi_rready`` at 0, and checks ``axi_bvalid``, ``axi_rvalid``, ``axi_bresp``, ``axi_rresp`` and ``axi_rdata`` at every control edge until the handshake.

Sign-off's bench may not override a parameter, so ``make bench-lanes3`` (part of ``make ci``) runs the testbench at ``LANES`` = 3 on its own. It copies the RTL with ``LANES`` = 3 under ``build/``, has the model write the ``random`` and ``pointsource`` cases for three lanes, and runs ``workload`` and ``pointsource``, which must match every result word and keep one site time of 48 cycles between a right-hand side's results. The other runs depend on the link timing at ``LANES`` = 2 and are not run at three lanes.

Surviving mutants
-----------------

Ten mutants survive, three at the top and seven in the partition. For each, the RTL gives a reason why no input that the interface allows changes a port. The reasons are arguments, not proofs. A first round of directed traffic (result stalls at a site's end, a link buffer held full at the rate limit, rate and credit errors, each right-hand side's words sent last in every plane, core resets in mid-site) showed no difference at any port.

A second round tried the four directed runs below against the eleven survivors of an earlier draw, which held these ten. They ran on the mutated netlists that sign-off builds, and again through both levels' ``signoff run ... --only bench,mutants`` with the runs listed as an extra bench. Every run passed on the unmutated RTL and on each of those mutants, so none was added to the testbench, and the runs are not kept in the repository. Note that sign-off takes at most twelve runs in the design's bench. A later run that catches a survivor must therefore join an existing run, because an extra bench does not count at a release.

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic
     - Survivors caught
   * - ``site_end_stall``
     - 321 result stalls of 1 to 192 cycles, each from the last word of a site, so that sites follow at spacings of 72 cycles and more
     - none
   * - ``link_full``
     - a fabric round trip of 6 cycles, so that every returned credit is spent at once and the link buffer stays full, with ``res_ready`` high 60% of the time
     - none
   * - ``reset_in_site``
     - core resets at eight points spread over a site in flight, each followed by a new run, and a whole run at the end
     - none
   * - ``rhs_skew``
     - the 13-plane case with one right-hand side completing each plane last, a different one in every plane, and a vector source slow enough that every output plane waits for that plane
     - none

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the ports cannot see it
   * - partition #13, #102
     - lane 0 ``sum_valid`` reset to 1, or stuck at 1
     - ``sum_valid[0]`` only loads renorm's copy of lane 0's row 0. Renorm reads that copy one cycle after lane 0's last term, and row 0 holds its final sum from term 66 until the next site's first term, so every load in that window takes the same value and later loads come after the read. Lane 1 starts exactly one cycle after lane 0 from the same ``site_go`` delay, and a longer gap between sites only widens the window.
   * - partition #98
     - ``term_last`` without its ``column == 2`` test
     - As for #13.
   * - partition #104
     - lane 0 ``term_final`` inverted
     - As for #13.
   * - partition #94
     - lane 0 ``row`` reset to 1
     - ``row`` is set to 0 at every lane start, and until then it feeds only stages whose valid flag is 0.
   * - partition #27
     - ``site_exponent[2]`` inverted on hold
     - The bit toggles in every cycle between loads, and renorm samples it a fixed, even number of cycles after each load. Sites are at least 72 cycles apart, so the next load always comes after that sample.
   * - partition #93
     - ``next_site != 0`` dropped from the look-ahead condition
     - ``fill_margin`` falls only when site 255 is issued, and site 0 of the next plane waits until it is back at zero, so the term is redundant. The margin never rises above 1, because a plane is filled only while it is fewer than eight planes ahead of the output planes read, so bit 3 never marks an overflow. A partition that completes its plane last only delays site 0.
   * - top #4
     - ``plane_read_done`` bit 0 inverted after the left return stage
     - Every partition takes each ``site_go`` in the same cycle and reads on the same schedule, so the four pulses always coincide, and the inverted bit only sets right-hand side 0's seen flag early. The pulse follows the site schedule alone, so an uneven fill of the partitions cannot separate the pulses.
   * - top #18
     - link SRAM 2 write enable stuck at 1
     - The SRAM is enabled only to read or write, so the extra write falls in a read cycle, at the row being read, whose old content the SRAM returns. The row is written again before its next read, because the tile accepts at most 256 flits that have not yet been read and a site is issued only when its 18 flits are written. A full buffer with a short round trip keeps to both bounds.
   * - top #107
     - ``u_rhs2`` lane 1 ``acc_im`` written outside ``term_valid``
     - The extra writes fall only in cycles without a term. Renorm takes the sums in the cycle after the last term, before the first extra write takes effect, and each row's first term of the next site overwrites the row without reading it. This also holds after a core reset, when the row pipeline can still carry rows 1 and 2.
