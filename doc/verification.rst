Verification
============

The self-checking testbench drives the tile's ports from the interface description and compares every result word with the bit-exact model. Its twelve runs take about 8 s together. Sign-off draws 50 mutants at each level and requires the runs to catch 26 of the 30 drawn over all modules and 14 of the 20 drawn in control logic. They catch 28 and 18 at the top and 28 and 15 in the partition.

Surviving mutants
-----------------

Ten mutants survive. For each, the RTL gives a reason why no input that the interface allows changes a port. The reasons are arguments, not proofs. Directed traffic was tried against each of them (result stalls at a site's end, a link buffer held full at the rate limit, rate and credit errors, each right-hand side's words sent last in every plane, core resets in mid-site) without a difference at any port, but that traffic is not part of the testbench, since it adds run time and catches nothing.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why the ports cannot see it
   * - partition #13, #102
     - lane 0 ``sum_valid`` reset to 1, or stuck at 1
     - ``sum_valid[0]`` only loads renorm's copy of lane 0's row 0. Renorm reads that copy one cycle after lane 0's last term, and row 0 holds its final sum from term 66 until the next site's first term, so every load in that window takes the same value and later loads come after the read.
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
     - The bit toggles in every cycle between loads, and renorm samples it a fixed, even number of cycles after each load. Sites are at least 72 cycles apart.
   * - partition #93
     - ``next_site != 0`` dropped from the look-ahead condition
     - ``fill_margin`` falls only when site 255 is issued, and site 0 of the next plane waits until it is back at zero, so the term is redundant.
   * - top #3
     - ``plane_read_done`` bit 0 inverted after the left return stage
     - Every partition takes each ``site_go`` in the same cycle and reads on the same schedule, so the four pulses always coincide, and the inverted bit only sets right-hand side 0's seen flag early.
   * - top #18
     - link SRAM 2 write enable stuck at 1
     - The SRAM is enabled only to read or write, so the extra write falls in a read cycle, at the row being read, whose old content the SRAM returns. The row is written again before its next read.
   * - top #104
     - ``u_rhs2`` lane 1 ``acc_im`` written outside ``term_valid``
     - The extra writes fall only in cycles without a term. Renorm takes the sums in the cycle after the last term, and each row's first term of the next site overwrites the row without reading it.
   * - top #111
     - ``u_rhs1`` ``lookahead_issued`` without its core reset
     - After a core reset ``next_site`` is 0 and ``fill_margin`` is -7, so no look-ahead read starts before the next ``sweep_start``, which clears the count.
