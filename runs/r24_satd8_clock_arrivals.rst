Clock arrivals in the closing round, and the final drop signed off with its BUFx12 tree
=======================================================================================

This record signs off the final drop's database built with the tree of
BUFx12 (``make final REVISION=satd8`` on edfa6d2, ``make eco_close
REVISION=satd8`` on af590ee; run record "The final drop signed off on
its closing round, and its area"). The first sign-off of that database
failed on port skew, and the own clock tree check failed on the spread
of the gate branches at SS. Both come from clock arrivals that the ECO
stage's whole-block reroute and one repair buffer in the tree moved. The
closing round now moves them back with flavor swaps of clock cells
(``flow/eco_close.tcl`` of 8f1c606).

First sign-off of the database
------------------------------

``make signoff_checks REVISION=satd8 NUM_CORES=7`` on the checkout of
756de3a (47 min 38 s, 16.0 GB peak in one process): SIGNOFF FAIL, 28
checks passed, ``clocks`` failed on one item:

- port skew in ``func`` at SS 48.4 ps against 45.45
  (``res_data[82]`` at 445.3 ps, mean clock arrival at the registers
  396.8 ps; 11 of the 436 port registers over).

Setup was +9.1 ps at SS and hold +4.4 ps at FF. Of the own checks, the
clock tree check on the routed database failed at SS: the branch means
lay 31.3 ps apart (414.0 ps at ``u_nbr.u_read_gate.u_icg_clone1`` to
445.3 ps at ``u_pred.u_gate_pipe.u_icg_clone26``) against the budget of
30 ps; at FF they lay 13.9 ps apart against 20. The floorplan check
passed the placed cells (127,771) and reported utilization OPEN (55.6%);
the tree check at the tree, scan shift (1,224 cycles), the model's
tests, the four-state run and the views passed.

Causes
------

A probe on the closing round's database with sign-off's parasitics
(both corners, as the closing round reads them) listed the port
registers by their clock arrival. The eleven registers over the bound,
``res_data`` bits 19, 56, 60, 64, 81, 82, 84, 86, 89, 90 and 111, are
all loads of one leaf buffer, ``clkbuf_leaf_290_clk_regs`` (12 loads).
Between that leaf and its parent ``clkbuf_5_5_0_clk_regs`` stands
``max_length24166``, a BUFx16f in SL that the tree builder's wire repair
(``-repair_clock_nets``, in the drop's tree arguments as in the stock
ones) put on the long net to the leaf; the tree database
(``4_cts.odb``) holds it and the placed database does not. The leaf's
registers lie 47.5 ps after the mean at SS by the probe and 40.6 ps at
FF, the next port registers 33.5 ps.

The ECO stage had seen the registers late and let them be: its bound on
port registers keeps its own useful-skew buffers inside the bound, and
it measures the port registers from their own mean, which read 44.4 ps
after its branch balance (``FLW-0977``) and 45.3 ps after its reroute,
where sign-off measures from the mean of all 18,556 registers. Its
balance left the branch means 27.1 ps apart at SS by its estimate
before the reroute; the reroute moved them to 31.3 ps.

Swaps tried one by one in the probe, on the same database:

==========================================  ===================  =================  ==============
change                                      ``res_data[82]`` SS  FF                 worst setup SS
==========================================  ===================  =================  ==============
none                                        475.4 ps             254.3 ps           +9.14 ps
leaf buffer from L to SL                    466.6 ps             250.9 ps           +9.14 ps
leaf and its parent from L to SL            460.4 ps             249.1 ps           +9.14 ps
the BUFx16f as a BUFx12f                    474.8 ps             253.3 ps           +9.14 ps
==========================================  ===================  =================  ==============

The arrivals are the flow constraints' derated ones; worst hold at FF
stayed at +4.44 ps (+4.39 ps with both swaps). A flavor swap moves no
cell and no wire, so the closing round can make it without routing.

The closing round's clock arrival step
--------------------------------------

Since 8f1c606 the closing round first measures the farthest port
register from the mean clock arrival at all registers, early or late,
at SS and FF, as sign-off does, and the spread of the gate branches'
means at SS and FF, as the own check does (branches split at the clock
gates, the ungated registers one branch). While one of them misses its
target (port skew 5 ps inside the bound, 40.45 ps; branch spreads 27 and
18 ps, 0.9 of the budgets), it tries each clock buffer and gate on the
clock path of the farthest port register and of the latest branch at
the next faster flavor, and each on the path of the earliest branch at
the next slower one, one at a time. The swap that lowers the larger of
the figures' shares of their targets most stays, if the closing round's
guard holds (no corner's worst setup or hold slack worse, floored at
the round's 3 ps targets, and no new slew or capacitance violation).

``make eco_close REVISION=satd8 NUM_CORES=8`` (the stamps of the ECO
stage matched, so only the closing round ran; 23 min 56 s, 4.6 GB peak)
with the closing round of 8f1c606 (397 s):

==========================================  ==========  ===========  ===========
after                                       port skew   spread SS    spread FF
==========================================  ==========  ===========  ===========
no swap                                     47.55 ps    31.34 ps     13.94 ps
``clkbuf_1_0_0_clk`` from L to R            44.01 ps    28.95 ps     16.78 ps
``clkbuf_1_1_0_clk_regs`` from L to R       42.93 ps    27.13 ps     16.78 ps
``clkbuf_5_5_0_clk_regs`` from L to SL      38.00 ps    27.13 ps     16.78 ps
``delaybuf_3_clk`` (BUFx24) from L to R     37.83 ps    24.74 ps     16.78 ps
==========================================  ==========  ===========  ===========

No setup or hold endpoint then missed the round's targets, so it made
no other swap. Its figures on sign-off's parasitics went from +9.14 to
+8.40 ps of setup at SS and from +4.44 to +4.55 ps of hold at FF; the
flow's final report on its own extraction gives +8.40 ps and TNS 0.

Sign-off
--------

``make signoff_checks REVISION=satd8 NUM_CORES=4`` on the checkout of
8f1c606 took 1 h 19 min beside the base's detailed route (12.8 GB peak
in one process). ``signoff run --record``: SIGNOFF PASS, 29 checks
passed (antenna, rebuilt, levels, faults and record do not apply).

=================================  ==================================================
figure                             value
=================================  ==================================================
setup at SS, ``func``              +8.4 ps (``u_pred.g_lane[4]`` to ``g_lane[7]``)
hold at FF / SS                    +4.5 ps / +10.3 ps
port skew, ``func``                38.2 / 38.7 / 38.0 ps at SS / TT / FF, against
                                   45.45 (``res_data[82]``)
mean clock arrival at registers    401.3 / 292.9 / 232.2 ps at SS / TT / FF
clock pin slew at TT               43.0 ps (``u_reset.pin_rst``), against 60
IR drop                            1.58% and 9.96 mV on VSS, 1.46% on VDD
                                   (estimate, fakeram typical view)
power                              113.6 mW (estimate)
DRC, LVS                           0 violations, passed
coverage, mutants                  99.7% lines, 99.5% branches; 30 of 30, 18 of 20
=================================  ==================================================

Own checks on the same database: floorplan and scan targets pass,
placed cells 127,771 (PASS, within 119,000 +-10%), SLVT 9.2%,
utilization 55.6% (18,625 of 33,517 um2; OPEN, pending); check_frozen
passes; the clock tree check passes at the tree (463.7 and 232.1 ps,
spreads 24.1 and 15.2 ps) and on the routed database (432.6 and 215.1
ps, spreads 24.7 and 16.7 ps at SS and FF); scan shift passes (16
chains, 1,224 cycles); the model's tests and the four-state run pass;
``make views`` wrote the views to build/satd8/views.

``signoff run -j 4 --release`` on the same database (own ``--out``,
checkout of 8f1c606, about 58 minutes beside the base's detailed route
and ECO stage): SIGNOFF PASS, 30 checks passed (the record check
compares the figures with runs/signoff.csv, 17 of 17).

The base half of make signoff from a clean clone
------------------------------------------------

``make signoff SIGNOFF_REVISIONS=base NUM_CORES=8`` ran from a clean
clone with an empty build/, started on 756de3a. Before its closing round
began, the clone was fast-forwarded to 8f1c606, which differs from
756de3a in flow/eco_close.tcl alone among the files that the flow reads;
the running make read that file only when the closing round started.
Beside the final drop's runs above:

==========================  ==========================  ========================================
step                        time                        result against the signed-off base
==========================  ==========================  ========================================
synthesis to global route   about 55 min                ``3_place.odb`` and ``4_cts.odb`` equal
                                                        byte for byte; ``5_1_grt.odb`` differs in
                                                        bytes, with the same report figures
detailed route              1 h 47 min, 36.0 GB         ``6_final.odb`` equal byte for byte
ECO stage                   6,694 s by its count        ``6_final.odb`` equal byte for byte;
                                                        +2.82 / -1.51 ps by its extraction
closing round (8f1c606)     204 s                       no clock cell swap (port skew 37.15 ps,
                                                        spreads 18.37 and 13.77 ps); the same four
                                                        swaps, +5.12 / +2.14 ps; ``6_final.odb``
                                                        equal byte for byte, GDS bytes differ
==========================  ==========================  ========================================

Its sign-off steps (``make signoff_checks``) were still running when
this record was written.

What is still open here
-----------------------

- The ECO stage still measures its port registers from their own mean
  and does not pull a register in that lies late before its useful
  skew; flow/eco.tcl is left as it is, since a change to it rebuilds
  the ECO databases of both revisions. The closing round now measures
  as sign-off does and moves such registers afterwards.
- The closing round repeats the ECO stage's rule for port registers
  and the own clock tree check's rule for branches (about ten lines
  each), so that it measures what they measure; the three should share
  one file when the ECO stage next changes.
- The step is greedy: its first two swaps slow half of the register
  tree each (R flavor at the second level), which raised the mean
  insertion delay at SS by about 5 ps (427.9 to 432.6 ps by the own
  check) and costs nothing against the 500 ps budget here.
- scripts/layout_picture.py drew this database with one layer filled
  over the core: every placed cell has a shape of its own on the
  OUTLINE layer. The script now draws that layer from the top level
  only and unfilled, and the macros' M4 obstructions in gray; it drew
  both closing-round databases readably in about 20 s each.
  routed_satd8.png stays reduced from the flow's final report image
  with ImageMagick, as the base's pictures are.
