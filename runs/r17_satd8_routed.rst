The final drop routed, its ECO stage and sign-off
=================================================

The final drop's global route of a14982b (its tree of 8ebc7b5's flow,
with the routing settings of section FINAL DROP ROUTING) was taken on
through detailed route, fill, the flow's final report, the ECO stage,
sign-off, the own checks and the views, in the checkout of 570b4a6 by
``make eco REVISION=satd8`` and ``make signoff_checks REVISION=satd8``
at 8 threads. The stage stamps of every step before detailed route
matched the committed files, so the flow resumed from the global route
database. The base was not run again.

The configuration of the drop had no parent-grid feed, so its IR check
would have fed the grid over the whole length of every M7 strap. Pins
and grid are the base's, so the drop now takes the same 184 crossings a
net (``[power]`` of signoff/caroni_imd_satd8.toml, written by
scripts/power_sources.tcl from the drop's global route database; the
lines equal the base's).

Flow and ECO stage
------------------

``make eco`` took 4 h 15 min with 46.4 GB peak (``/usr/bin/time -v``):

==========================  ==========  =========
step                        time        peak
==========================  ==========  =========
detailed route              2 h 01 min  41.9 GB
fill, report and GDS        8 min       4.6 GB
ECO stage                   1 h 50 min  46.4 GB
report and GDS of the ECO   6 min       --
==========================  ==========  =========

The detailed route ended with 0 violations. The flow's final report
gives -23.32 ps and TNS -0.240 ns at SS, 35 setup and 149 hold
violations, and no slew or capacitance violation. The ECO stage's
figure lines, with some fields left out::

   ECO before: setup/slow -23.32 ps, hold/fast -17.67 ps, setup endpoints 52, hold endpoints 144, cells 135060
   [INFO FLW-0971] 196 gate branches, spread of their means 55.1 ps at SS and 35.3 ps at FF
   [INFO FLW-0973] 56 balance buffers, spread 37.6 ps at SS and 26.0 ps at FF (estimate)
   ECO useful skew (540 buffers, estimate): setup/slow -20.55 ps, hold/fast -12.80 ps
   ECO setup repaired (estimate): setup/slow 7.31 ps, hold/slow 7.30 ps, hold/fast 6.01 ps, slew/fast 0
   [INFO FLW-0962] 1592 cells added (0 delay cells), 82 resized, 0 moved
   ECO after (extracted): setup/slow 9.34 ps, hold/slow 3.48 ps, hold/fast 2.22 ps, slew/fast 0

The stage's detailed route left 36,483 violations after its first
iteration and none after the sixth (1 h 35 min, 45.3 GB peak in the
router). The free memory fell below 3 GB
during it, so a 16 GB swap file was added on the machine for the rest
of the run; none of it was used.

Sign-off
--------

``signoff run --record`` in ``make signoff_checks`` (8 threads) ends::

   FAIL  slack        34 of 36 items passed
           fail hold/func/FF: -0.000104 ns (at least 0), u_seq.u_had8.store_a0[0][55]$_DFF_P_/QN to u_seq.u_had8.pair_upper[3][10]$_DFFE_PP_/D; 1 of 37879 endpoints miss
           fail hold/shift/FF: -0.000104 ns (at least 0), the same path; 1 of 56630 endpoints miss
   FAIL  clocks       7 of 10 items passed
           fail port_skew/func/SS/clk: 0.075716 ns (at most 0.04545), res_data[41]$_DFFE_PP_/CLK at 0.5241, mean 0.4483; 73 of 436 port registers over
   SIGNOFF FAIL caroni_imd_satd8 (not signed off): 27 passed; failed: slack, clocks; not applicable: antenna, rebuilt, levels, faults, record

with setup +3.97 ps at SS in ``func``, hold +3.48 ps at SS, clock pin
slew 43.8 ps, 117.8 mW and 1.58% IR drop (9.97 mV; estimates, fakeram
typical view), 0 DRC violations, LVS passed, coverage 99.7% and 99.5%,
and 30 of 30 and 18 of 20 mutants killed. Its figures are the
``caroni_imd_satd8`` rows of runs/signoff.csv. The ``rtl`` check passes
on the drop's scan netlist (7 of 7 items, 172 of 57,590 compare points
on 20,000 random cycles), where it fails the base's.

``signoff run --release`` on the same database (6 threads, beside it,
31 min) gives SIGNOFF FAIL with 28 checks passed and the same two
failed.

The two misses are now item rows of signoff/pending
(``caroni_imd_satd8:slack:hold/...`` and
``caroni_imd_satd8:clocks:port_skew/...``). ``signoff run --only
slack,clocks`` with them gives SIGNOFF PARTIAL with both checks open.

The hold path runs from a register of store gate 0 (clone 1), whose
clock arrives at 244.5 ps at FF, to a register of the ungated tree,
whose clock arrives at 337.3 ps behind ``clkbuf_leaf_78_clk_regs``
(87.6 ps at FF for 20 loads). The ECO stage's own extraction put that
corner at +2.22 ps, sign-off's at -0.104 ps.

The port skew comes from the ECO stage's useful skew. Of its 540 delay
buffers, many sit before the clock pins of port registers:
``res_data`` (output registers, about 23 ps each), ``u_nbr.in_data``
and ``u_nbr.in_addr`` (input registers, about 22 ps each). The step
judges launch and hold room but has no bound for port registers, whose
clock must stay within 45.45 ps of their mean. On the base the same
step left 43.9 ps.

Own checks (same target, 42 min in all with sign-off, 12.9 GB peak):

===============================  ====================================  ======
check                            figure                                result
===============================  ====================================  ======
utilization                      57.2% (19,182 of 33,517 um2),         FAIL
                                 target 52 +-2
placed cells                     131,206, target 119,000 +-10%         FAIL
SLVT share                       9.1% (11,955 cells)                   PASS
macros, channels, keep-outs,     as the base's                         PASS
pins, routing layers
scan chains                      16 chains of 1,159 to 1,160 flops     PASS
check_frozen (ECO database)      macros, grid, rows, taps, blockages   PASS
clock tree, tree database        517.3 / 264.4 ps, 29.4 / 19.5 ps      FAIL
clock tree, ECO database         483.8 / 247.3 ps, 36.3 / 24.2 ps      FAIL
scan shift                       16 chains, 18,556 flops, 1,224        PASS
                                 cycles
make rtl_unscanned               the un-scanned copy: 114 of 19,115    FAIL
                                 registers differ (``shifted7`` of
                                 the lanes)
make model                       46 of 47 tests; the base-mode replay  FAIL
                                 of the small cases
four-state run (xprop)           3 results, 3,093 cycles               PASS
views                            all nine, in build/satd8/views        PASS
===============================  ====================================  ======

The clock tree figures are insertion at SS and FF, then the spread of
the gate branch means at SS and FF, against 500 and 260 and 30 and 20
ps. The routed clock wires left the branches 55.1 and 35.3 ps apart
(ECO stage, FLW-0971), and one balance buffer of 18.9 ps on each early
branch brought them to 37.6 and 26.0 ps by the stage's estimate.

Two own checks failed that had not run on the drop before:

- ``make rtl_unscanned`` fails on the drop: the copy with plain
  flip-flops differs from the RTL on the same 114 ``shifted7`` registers
  of the lanes on which sign-off's ``rtl`` check fails the base's scan
  netlist, while the drop's scan netlist passes that check. The lanes'
  logic is the same in both revisions. So the check's outcome on these
  merged registers follows the netlist, not the scan flip-flops alone;
  the ``tool:`` row of the base says so now, and the stand-in does not
  hold for the drop, where sign-off's own check passes.
- ``make model REVISION=satd8`` fails one of 47 tests,
  ``test_small_cases_replay``. The drop's copy holds the drop's vectors
  under the base's case names (so that sign-off's bench runs them), and
  this test replays those cases with the base's model. The test of the
  drop's cases with the drop's model, ``test_small_satd8_cases_replay``,
  passes. The fault is in how the copy lays out the cases for this test,
  not in the model. ``make model REVISION=satd8`` now copies the patched
  model beside the repository's own tests/cases, where the base's cases
  keep their names and the drop's lie in tests/cases/satd8, and passes
  47 of 47 tests; the base's ``make model`` is unchanged (36 of 36).

Causes and next steps
---------------------

- Port skew: the useful skew must leave each port register's clock
  within the port skew limit of the port registers' mean, or leave port
  registers out. Then their setup at the ports falls to the repair.
- Hold: the ECO stage's hold margin (6 ps) is judged on its own
  extraction, which came out 2.3 ps more optimistic than sign-off's on
  this path.
- Branch spread after routing: the ECO stage's balance adds whole
  buffers of 18.9 ps; the drop's routed spread needs the finer mix that
  the tree step now uses.
- Utilization and cell count: the drop carries 21% more cell area than
  the base after the ECO stage (19,182 against about 15,850 um2), from
  18.4% more standard-cell area at synthesis and more repair buffers
  (this record first said 11.9%, a figure that counted the macros in;
  run record "The final drop signed off on its closing round, and its
  area").

Not run
-------

- The drop's ECO stage with a bound on useful skew for port registers,
  and a second pass for the last hold endpoint.
- The checkout's tree step on the drop beyond the tree database.
- ``make signoff`` in one piece; the base was not run again here.
