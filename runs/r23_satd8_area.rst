The final drop signed off on its closing round, and its area
============================================================

This record signs the final drop off on its closing round's database of
eb05dc3 (run record "The final drop routed with the tree of 19be716,
its ECO stage and closing round") with every pending row current, and
takes the two own checks that it misses, utilization and the placed
cell count, to their causes.

Pending rows of the own floorplan check
---------------------------------------

scripts/check_floorplan.tcl reported a miss as OPEN only when
signoff/pending had a row under the check's own name (``utilization``,
``placed_cells``). The final drop's rows are keyed ``satd8_utilization``
and ``satd8_placed_cells``, so the drop's two misses came out as FAIL,
and a base row would have turned a drop miss into OPEN. Since 77e0b04
the check reads the rows of the revision that it checks: the base's
under the check's name, the drop's after ``satd8_``.

Runs on the drop's closing round database (``REVISION=satd8``, one
thread each):

==========================================  ===============================  ===========
signoff/pending given to the check          utilization and placed_cells     exit status
==========================================  ===============================  ===========
the repository's (``satd8_`` rows)          OPEN, OPEN                       0
empty                                       FAIL, FAIL                       1
the same rows under the base's key names    FAIL, FAIL                       1
==========================================  ===============================  ===========

On the base's closing round database (``REVISION=base``) every line
passes, as before.

Sign-off
--------

``make signoff_checks REVISION=satd8 NUM_CORES=6`` on the checkout of
77e0b04 took 56 min 55 s, beside the release run below and the trial
runs of this record: ``signoff run --record`` gave SIGNOFF PASS, 29
checks passed (antenna, rebuilt, levels, faults and record do not
apply). Its figures are those of the recorded run on eb05dc3 (same
database): setup +10.182 ps at SS, hold +4.385 ps at FF, 94,751 timed
endpoints, power 117.48 mW (estimate). The own checks all pass except
utilization and placed cells, which report OPEN; check_frozen, both tree
checks, the scan shift, the model, the four-state run and the views
pass.

``signoff run -j 4 --release --out build/signoff/release_satd8_close2
signoff/caroni_imd_satd8.toml`` on the same checkout, 50 minutes:
SIGNOFF PASS, 30 checks passed. The release bars allow nothing open
among the command's own checks; the drop's two pending rows are keyed to
the project's own check, which the command does not judge.

Where the drop's area goes
--------------------------

Cells of the two closing round databases, counted by the instance names
that the tools give (scripts of this record's runs, not committed: an
OpenROAD loop over the instances, taps and fillers left out). The
totals are those of the own floorplan check.

======================================  =================  =================
cells by origin                         base               final drop
======================================  =================  =================
synthesized logic and scan flops        84,394, 13,318.8   98,190, 15,923.5
buffers and inverters of synthesis      10,444, 462.7      11,982, 533.0
clock tree buffers (all BUFx24)         1,564, 684.1       2,042, 893.2
tree builder's dummy loads              1,058, 145.0       1,479, 200.7
tree step and builder delays            350, 35.7          408, 46.2
placement repair                        5,913, 567.3       7,735, 729.3
slew repair                             1,584, 260.3       1,960, 313.0
hold repair                             4,558, 332.3       6,293, 458.8
ECO stage                               489, 35.6          639, 46.6
port buffers                            388, 28.4          388, 28.4
total (cells, um2)                      110,742, 15,870.2  131,116, 19,172.7
======================================  =================  =================

Synthesis (flow report ``synth_stat.txt``) gives the drop 23,180.2 um2
and the base 20,754.7 um2, both with the ten macros (7,567.7 um2 by
their Liberty). The standard cells alone take 15,612.5 and 13,187.0
um2: the drop is 18.4% more, where the plan allowed about 8% more logic
(plan, final drop, Size). The plan and run record "The final drop
routed, its ECO stage and sign-off" had given 11.9%, which compared the
totals with the macros; both are corrected. By the unit synthesis
(``SYNTH_HIERARCHICAL=1``, flow variants ``units`` and ``units_satd8``),
``imd_had8`` takes 2,283.3 um2 (15,425 cells), ``imd_rank`` grows by
225.2 um2 and the two ``imd_had`` by 89.7 and 45.3 um2. From the
synthesized netlist to the closing round the base grew by 20.3% and the
drop by 22.8%. Had the drop come out 8% over the base at synthesis and
grown as the base did, it would fill 51.1% of the core.

Attempts on utilization and the cell count
------------------------------------------

Each was judged on the stage that it changes, on copies of the drop's
databases of 7fd77e5 in flow variants of their own, with the flow's
other settings unchanged; utilization below is the cell area without
taps over the 33,517 um2 of core less macros.

==================================  =====================  ==================  =======================================
attempt                             judged at              cells, utilization  result
==================================  =====================  ==================  =======================================
carry trees of Sklansky, Han-       synthesis              23,193.2, 23,398.1  none smaller than the Kogge-Stone
Carlson and Brent-Kung in place                            and 23,243.2 um2    trees in use (23,180.2 um2); ABC
of Kogge-Stone                                             with the macros     maps all four to about the same
tree without the builder's dummy    clock tree (c1)        126,610, 55.88%     1,596 cells and 0.63 points less;
loads                                                                          setup +0.001 ps after the tree's
                                                                               repair, insertion 472.7/244.5 ps,
                                                                               spreads 28.5/19.2 ps
same, sink buffers BUFx8 (c2) and   clock tree             126,771, 55.79%     the builder keeps BUFx24 on the
BUFx12 (c3) below BUFx24            (c2, c3)               126,541, 55.79%     wire segments (1,814 of 2,272
                                                                               buffers in c2): 0.1 point more
same, whole tree of BUFx12 (c5)     clock tree (c5)        125,977, 55.13%     2,229 cells and 1.38 points less;
below a BUFx24 root                                                            setup -2.5 ps after the tree's
                                                                               repair, insertion 463.7/232.1 ps,
                                                                               spreads 24.1/15.2 ps; taken
same, whole tree of BUFx8 (c6)      clock tree (c6)        125,795, 54.90%     1.61 points less, but insertion
                                                                               494.5 ps at SS against the budget
                                                                               of 500 at the tree
hold repair with the HB delay       clock tree (c4)        124,856, 55.73%     1,711 fewer hold cells, but repair
cells, which the platform bars                                                 stopped at -29.9 ps (RSZ-0064)
buffers of synthesis removed at     placement (xr)         25,215 um2 with     7,856 buffers removed (574 um2 at
the floorplan                                              macros, resized     the floorplan), all but 31 um2 put
                                                                               back by placement's repair
area recovery after global route    global route           19,005.9 um2,       44 um2 less, and TNS -10.7 to
(``repair_timing -recover_power``)                         56.71%              -394.7 ps (placement estimates)
==================================  =====================  ==================  =======================================

The tree of the drop's original flow, on the same placed database:
128,206 cells and 56.51% at the tree, setup -4.2 ps after the tree's
repair, insertion 475.9/245.8 ps, spreads 26.8/19.5 ps. The tree
figures are the own clock tree check at the tree (estimates before
routing); setup is the tree step's last repair at SS on placement
estimates.

RTL: the block store of ``imd_had8`` (2,400 flip-flops) holds the four
4x4 transforms that every step reads; only the second bank of the A
store (480 flip-flops, kept because the next 8x8's A can arrive two
cycles after E) and the delay line that aligns the 4x4 SATD with the 8x8
sum in each ``imd_had`` (252 flip-flops) could go with a different
schedule, about 0.8 point by the flip-flop areas. That would change the
drop's unit interfaces and was not made; with it and the tree above the
drop would still fill about 55% of the core.

The tree of BUFx12 without dummy loads is taken into the drop's flow
(section FINAL DROP CLOCK TREE of the flow configuration, edfa6d2); the
base keeps the builder's choice.

The drop's flow with the new tree
---------------------------------

``make final REVISION=satd8 NUM_CORES=8`` on the checkout of edfa6d2
(stamps through placement matched, so the run started at the tree):

==========================  ======================  ======================
stage                       flow of 5392572         flow of edfa6d2
==========================  ======================  ======================
tree: cells, utilization    128,206, 56.51%         125,977, 55.13%
tree: insertion SS/FF       475.9 / 245.8 ps        463.7 / 232.1 ps
tree: branch spread SS/FF   26.8 / 19.5 ps          24.1 / 15.2 ps
tree: setup after repair    -4.2 ps                 -2.5 ps
hold buffers at the tree    4,578                   3,817
global route: cells, util.  129,494, 56.84%         126,722, 55.32%
global route: setup, TNS    -10.2 ps, -0.069 ns     -12.9 ps, -0.047 ns
global route: hold          +4.6 ps                 +1.9 ps, no violation
overflow                    0                       0
==========================  ======================  ======================

The tree step took 16 min 24 s and the global route 25 min 37 s (4.4 GB
peak). The detailed route took 2 h 2 min (41.8 GB peak) and ended with
no violation; the whole run took 2 h 55 min. The flow's report on its
own extraction: setup -20.2 ps at SS (TNS -0.168 ns; the flow of
5392572 gave -30.1 ps and -0.298 ns), hold -8.9 ps at FF on 39
endpoints (the worst at the write data of ``u_nbr.g_ram[1]``), 126,722
cells and 55.32% (the detailed route adds no cell). ``make eco_close
REVISION=satd8 NUM_CORES=8`` on the checkout of af590ee then took 2 h 34
min (45.3 GB peak). Its ECO stage (7,308 s by its own count) balanced
the gate branches with 95 buffers (spread 56.5 and 22.1 ps at SS and FF
before, 27.1 and 14.4 ps by its estimate after), added 1,049 cells in
all (1,622 on the old tree) and resized 34, and routed 126,521 nets
again to no violation. The closing round found no endpoint under its
targets and made no swap (139 s). The flow's final report on the
closing round's database, on its own extraction: setup +9.14 ps at SS,
TNS 0, no hold violation. Counted as above, the database holds 127,771
cells and fills 55.57% of the core less the macros. The own floorplan
check alone on that database (``REVISION=satd8``, checkout of edcbed5):
placed cells PASS (127,771 against 119,000 +-10%), utilization OPEN
(55.6% against 52 +-2), SLVT 9.2%, every floorplan and scan target
PASS. Sign-off and the other own checks have not run on it. The tree's figures equal those of trial c5 above. If the later
stages add what they added before (2,910 cells and 0.7 point from the
tree to the closing round), the closing round comes to about 128,900
cells and 55.8%.
