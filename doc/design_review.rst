Caroni-IMD design review
========================

The plan was reviewed before design work by reviewers who had no part in
it and worked concrete cases through it. R1 to R11 are the findings on the
architecture plan, and S1 to S6 are the cases of a second review of this
plan and the interface specification. D1 to D3 come from the review of
the final drop (the plan, Final drop, and its patches) by a reviewer who
had no part in it, and D4 and D5 from a review of its store clock gates
(D3) by another reviewer with no part in that change. Each row gives the failing case,
its severity, the fix or the reason for none, and the test or run that
covers it. The status gives the result of the run named, or says that it
has not run yet. Bench results are from the sign-off run of commit
40738a8 on the RTL of commit b7cf92b (run record "First full pass").

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 17 10

   * - ID
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
     - Status
   * - R1
     - A 45-degree mode towards the top-left at 16x16 needs the left
       array, the corner and the top array in one row, and a single row
       window leaves lanes without taps.
     - high
     - Every lane column has its own side-array window with its own
       phase, beside the row windows (the plan, Pipeline). The select
       estimate is doubled to 12,000 cells.
     - ``+test=modes``
     - passed (bench, sign-off run of 40738a8)
   * - R2
     - Configuration words sent while descriptor B waits overwrote the
       configuration that B was to use.
     - high
     - A live and an in-flight copy, with ``cmd_ready`` low while a
       descriptor waits (the interface specification, Configuration and
       CU order).
     - ``+test=config``
     - passed (bench, sign-off run of 40738a8)
   * - R3
     - A 16x16 CU with the search on takes about 3,050 cycles, over the
       2,200-cycle goal if the goal included the search.
     - medium
     - The goal is measured with the search off (``sweep16_cycles``), and
       the search count is reported as ``dt16_cycles``.
     - ``+test=workload``, ``+test=dt``
     - passed: sweep16_cycles 2139, dt16_cycles 3540 (sign-off run of 40738a8)
   * - R4
     - The next CU's reference build overwrote the arrays that the current
       CU's last modes and its search still used.
     - high
     - The next arrays are built after the current CU's search ends (the
       plan, Pipeline).
     - ``+test=mixed`` (seeds 1 and 2), ``+test=workload``
     - passed (bench, sign-off run of 40738a8)
   * - R5
     - A reset with writes in slots lost their credits for good, and an
       originals run cut at beat 100 of 256 shifted every later CU.
     - high
     - The sender's side is reset with the block, the ready, valid and
       credit flops are held from the first reset stage to the last, and
       every write returns one credit.
     - ``+test=reset_cmd``, ``+test=reset_orig``, ``+test=reset_res``,
       ``+test=reset_nbr``, slot-count assertion in ``imd_nbr``
     - passed (bench, sign-off run of 40738a8)
   * - R6
     - From a random start with the ``imd_orig`` gate closed, the
       synchronous reset never reached its flops and ``orig_ready``
       stayed low.
     - high
     - Every gate enable includes the unit's reset, the tree, port and
       credit flops are ungated, and the 4-cycle minimum counts the gate
       latch.
     - the four-state run, every ``+test=reset_*`` run from a random
       state
     - passed: bench resets, the four-state run (all flops X at start), and gate-level runs of every bench run from three random starts and all ones on the synthesized and routed netlists (gatesim, sign-off run of 40738a8)
   * - R7
     - A synthesis 20% over the estimate made 4 lanes nearer 50,000 cells,
       and a 16x16 sweep then took 4,160 cycles.
     - medium
     - LANES is 4, 8 or 16 and stays at 8 unless another count is more
       than 5,000 cells nearer. Hold buffers are in the estimate.
     - trial synthesis cell count, ``+test=workload``
     - run: 105,477 cells at 8 lanes, LANES kept at 8 (runs, trial synthesis)
   * - R8
     - At the real core size (near 190 x 128 um) the originals pin slot
       was 6.6 um for 162 pins that need 15.6 um, and the passage between
       macro groups was 19 um.
     - high
     - The outline is derived from the trial synthesis, the slot is at
       least 16 um and ends at the originals halo, and no passage is
       under 20 um (the plan, Floorplan).
     - the floorplan and scan check
     - passed: pin sides and keep-outs on the routed database, and global route with no overflow (run record "First full pass")
   * - R9
     - A 25 fF macro clock pin joined to a 20-flop leaf after clock tree
       synthesis took its slew to about 92 ps against 60 ps.
     - medium
     - Every SRAM clock pin has its own leaf buffer in its channel, and
       halos are only on sides without pins.
     - clocks check of a routed sign-off run
     - run: the clocks check of the sign-off run of 40738a8 counts the
       14,601 flop clock pins, and one is at 62.1 ps against 60 at TT
       (open in signoff/pending). The SRAM clock pins are not in its count
       and their slew has not been read.
   * - R10
     - The cells limit of 100,000 allowed three times the planned size.
     - medium
     - No change. The limit is a ceiling at twice the plan because
       synthesis settings alone move the count by half, and the placed
       count is held within 10% of 50,000 separately.
     - the floorplan and scan check (placed cells)
     - run: 110,237 cells in the routed database, outside 50,000 +-10%, open in signoff/pending
   * - R11
     - With no power corner the drop was judged at TT (21.0 mV), so a
       20 mV drop at SS would pass.
     - medium
     - The locked limits set the power corner to SS (18.9 mV).
     - ir check of a full sign-off run
     - passed at SS (ir check, sign-off run of 40738a8): 0.81% on VDD and 0.88% on VSS against 3% (5.1 and
       5.5 mV, estimate on the fakeram power figures)
   * - S1
     - In the final drop, 8x8 and 4x4 SATD of one residual differ in
       scale, so a split costed on 4x4 parts compared against an unsplit
       8x8 cost is decided wrongly.
     - high
     - The CU is ranked by its 8x8 cost and the split decision uses 4x4
       costs. The cost path keeps the best mode's 4x4 cost beside its 8x8
       cost (the plan, Final drop). With one sample v in each 8x8 of a
       16x16 CU the unsplit cost is 64v by 8x8 and 32v by 4x4.
     - final drop's bench, ``+test=dt +then=s1`` (16x16, DT on, one
       sample per 8x8, flat residual), which works the split out by the
       4x4 rule from the specification
     - passed on the satd8 RTL patch (bench of the satd8 configuration,
       12 of 12 runs, outside a sign-off run); a variant that compares
       splits with the 8x8 unsplit cost fails it (split 6 at cost 1,282
       where the rule gives split 0 at 1,280)
   * - S2
     - A neighbor write changed the samples of a CU that was accepted and
       waiting, so its result depended on write timing.
     - high
     - The writer must not change a sample that an accepted CU reads until
       that CU's result has been taken (the interface specification,
       Neighbor writes, which states the samples and the read window).
       The model's cases obey the rule.
     - writer rule check in the testbench on every bench run,
       ``+test=neighbors`` (writes racing to other samples)
     - passed: every bench run with the check (testbench of commit
       4a66fb7), which failed as intended on two runs that break the rule
       on purpose (run record "Neighbor writer rule"). The block cannot
       see a breach, so the RTL has no assertion for it.
   * - S3
     - A writer that left reset after the block missed the initial
       credits and could never write.
     - high
     - The four credits come in cycles 16 to 19, and the writer must be
       counting from cycle 16.
     - every bench run, counting from cycle 16 exactly
     - passed (bench, sign-off run of 40738a8)
   * - S4
     - A steady stream of writes could starve the reference read.
     - medium
     - A read that has lost four cycles in a row wins, and a waiting write
       keeps its credit.
     - ``+test=neighbors`` (writes colliding with reference reads)
     - passed (bench, sign-off run of 40738a8)
   * - S5
     - The order of 8x8 blocks in CUs above 16x16 was ambiguous, so the
       sender and the block could disagree on every beat.
     - high
     - 8x8 blocks in raster order with the 4x4 blocks raster inside each,
       plain raster when W or H is 4 (the interface specification,
       Originals).
     - ``+test=modes``, ``+test=mixed`` at 32 and 64
     - passed (bench, sign-off run of 40738a8)
   * - S6
     - A sender that held a descriptor back until its originals were taken
       deadlocked.
     - high
     - ``orig_ready`` stays low until the owning descriptor is accepted,
       and the sender must never hold back a descriptor for its originals.
     - ``+test=mixed`` (originals with random gaps)
     - passed (bench, sign-off run of 40738a8)
   * - D1
     - Final drop: the four-state run could not build the patched RTL.
       Icarus rejects the variable index into ``store_a`` of
       ``imd_had8`` (declared packed by copy and bank), and the run read
       the base vectors of case ``after``, where two results differ.
     - medium
     - ``store_a`` declared ``[2][2]`` unpacked, and the satd8 copy
       takes the satd8 vectors under the base case names.
     - ``make xprop REVISION=satd8``
     - passed on the patched copy (XPROP PASS, 3 results, 3,093 cycles)
   * - D2
     - Final drop: the unsplit cost of a CU of 8x8 or larger is the J4 of
       the J8-ranked mode, which can exceed the CU's lowest J4 (16x8 CU
       of case ``after``: 10,845 against 10,769 in the base), so it does
       not compare with a 4xN CU's cost.
     - low
     - Stated in the interface specification (8x8 SATD). The field keeps
       one scale for both revisions.
     - the satd8 vectors
     - specification changed; no logic change
   * - D3
     - Final drop: the plan said the ``imd_had8`` block store could not
       shrink, but its 2,400 enable flops each take a hold mux on ASAP7.
     - low
     - Five clock gates (A bank 0, A bank 1, B, C, E, each shared by both
       copies) write the store in place of the hold muxes, and
       ``imd_had8`` takes ``scan_en`` for their test enable. ``store_a``
       is split by bank, since synthesis cannot map one array written
       from two gated clocks.
     - the satd8 synthesis count, the satd8 bench and four-state run
     - fixed: 117,596 cells and 23,180 um2 at synthesis (was 122,708 and
       23,678); bench 15 of 15, XPROP PASS, coverage 99.7% and 99.5%,
       mutants 30 of 30 and 18 of 20 on the patched copy
   * - D4
     - Final drop, store clock gates: before the first reset an unknown
       enable gives a gated clock a 0-to-X edge, which simulation takes
       as a rising edge, so a store word loads its input where it used
       to stay unknown.
     - low
     - None. Only words not written since reset are touched, every word
       is written before it is read, and no output changed. In the
       reviewer's lockstep run of the old and new ``imd_had8`` it ended
       by cycle 16.
     - lockstep comparison of both versions (Icarus, 6 seeds of 200,000
       cycles; Verilator, 3 seeds), ``make xprop REVISION=satd8``
     - no difference after reset; XPROP PASS
   * - D5
     - Final drop, store clock gates: the store now sits on 15 more gate
       branches after cloning, so its writes from ungated registers can
       miss hold at FF and its reads setup at SS, and hold buffers can
       eat into the cells saved.
     - low
     - None in the RTL. The branch balance of the flow and of the ECO
       stage covers the new branches.
     - the satd8 flow and sign-off
     - open: on the drop's ECO database of 570b4a6, setup met (+4.0 ps
       at SS) and one hold miss at FF of 0.1 ps, from a store register
       of gate 0 (``store_a0[0][55]``) to ``pair_upper[3][10]`` on the
       ungated tree
