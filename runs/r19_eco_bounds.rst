ECO bounds for port registers, branch chains, and the base rebuilt with the tree of 19be716
============================================================================================

The final drop's ECO database of 570b4a6 missed sign-off's port skew
(75.7 ps against 45.45 at SS) and hold at FF by 0.1 ps on one endpoint,
and its gate branches spread over 36.3 and 24.2 ps after the ECO stage
against 30 and 20 (run record "The final drop routed, its ECO stage and
sign-off"). This record changes the ECO stage for all three causes
(c20ed10), tries it on that database up to the reroute, and rebuilds
the base with the tree step of 19be716 and the new ECO stage.

Changes to the ECO stage
------------------------

- Port registers. The stage lists the registers on port paths: those
  whose data input an input port other than ``scan_en`` reaches through
  logic alone, and those that reach an output so. It finds 436, the
  count that sign-off gives. The useful skew delays such a register
  only while its clock stays 5 ps inside the port bound (5% of the
  period around the mean) at SS, and takes the buffer out again if the
  register then lies past that bound at SS or FF. At FF the stage reads
  the early arrival, which gave 50.2 ps on the drop's ECO database
  where sign-off gave 61.7 ps; at SS its figure came within 1 ps of
  sign-off's (76.7 against 75.7 ps, with sign-off's parasitics).
- Branch balance. Each branch may take a chain of up to three
  ``BUFx2`` in SLVT, LVT and RVT, whose delays are measured on the
  earliest branch. The stage searches targets at both corners in steps
  of 1 ps, fits each branch the nearest chain, and takes the targets
  with the smallest spread; below 0.7 of the budgets it takes the
  fewest buffers, and it takes no targets that would raise the mean
  insertion delay to within 5 ps (SS) or 3 ps (FF) of its budget.
- Hold is repaired to 8 ps instead of 6.

Trial on the drop's routed database
-----------------------------------

The stage ran on the drop's routed database of 570b4a6 with sign-off's
parasitics of that database, stopped before its reroute
(``ECO_STOP_BEFORE_ROUTE``), in a build folder of its own. All figures
are the stage's estimates:

================================  ===========  ===========  ===========  ===========
drop, routed database of 570b4a6  ECO of       first        insertion    c20ed10
                                  570b4a6      chains       cap 490/255  (cap 495/257)
================================  ===========  ===========  ===========  ===========
branch spread before, SS / FF     55.1 / 35.3  55.1 / 35.3  55.1 / 35.3  55.1 / 35.3
balance buffers                   56           310          137          195
branch spread after, SS / FF      37.6 / 26.0  15.7 / 10.7  30.2 / 20.2  23.5 / 16.6
port skew after useful skew, SS   --           35.1         33.6         35.2
port skew after useful skew, FF   --           29.3         28.9         29.8
useful skew buffers               540          672          575          586
setup at SS after the repairs     +7.31 ps     +3.85 ps     +14.59 ps    +4.54 ps
hold at FF after the repairs      +6.01 ps     +6.67 ps     +8.01 ps     +8.01 ps
cells added before routing        1,592        2,663        2,009        2,357
================================  ===========  ===========  ===========  ===========

The first version of the chains had no insertion cap (and its estimate
of the insertion was unweighted, a fault fixed since) and counted 420
port registers, without the scan inputs. The ECO column is the stage of
570b4a6 as its log gave it. The two tighter balances
left less setup slack after the sizing repair than the looser one
(+3.85 and +4.54 against +14.59 ps), all short of the 20 ps that the repairs aim
at; this database carries the tree of 570b4a6, whose latest branch sat
behind the builder's delay buffers, and is not what the checkout builds.

The base rebuilt
----------------

``make final REVISION=base NUM_CORES=8`` on the checkout of 5392572
restarted at the tree step (its stamp had changed with 19be716) from the
placed database of the clean rebuild of 1728d0a, whose earlier stamps
matched: 1 h 53 min, 38.5 GB peak. ``make eco`` and ``make
signoff_checks`` then ran on the checkout of c20ed10, whose flow files
up to the routed database are those of 5392572.

===============================  ====================  ====================
base                             clean rebuild of      this run
                                 1728d0a
===============================  ====================  ====================
tree: insertion SS / FF          473.9 / 240.3 ps      460.5 / 233.4 ps
tree: branch spread SS / FF      25.0 / 20.8 ps        19.0 / 15.1 ps
global route: setup, TNS         -13.6 ps, -0.122 ns   -5.6 ps, -0.015 ns
global route: hold               --                    +4.0 ps
detailed route                   1 h 45 min, 37.8 GB   1 h 18 min, 37.6 GB,
                                                       0 violations
routed (flow report): setup      -21.3 ps, -0.299 ns   -14.1 ps, -0.109 ns
===============================  ====================  ====================

The tree figures are the own clock tree check, the global route
figures the flow's report after that stage, and the routed figures the
flow's final report (its own extraction). The global route of the
left column is the run of the tree step of 570b4a6 on the same placed
database (run record "Tree balance at both corners, and the builder's
delays"); the detailed route time is the clean rebuild's (run record
"Base rebuilt in one piece, and the final drop's global route").

ECO stage on the base (c20ed10), from its log::

   ECO before: setup/slow -14.10 ps, hold/slow -6.14 ps, slew/slow 0, setup/fast 159.79 ps, hold/fast -6.35 ps, slew/fast 0, setup endpoints 14, hold endpoints 20, cells 114768
   [INFO FLW-0971] 167 gate branches, spread of their means 33.1 ps at SS and 22.7 ps at FF
   [INFO FLW-0972] one BUFx2_ASAP7_75t_SL delays a branch by 15.6 ps at SS and 8.4 ps at FF
   [INFO FLW-0972] one BUFx2_ASAP7_75t_L delays a branch by 20.0 ps at SS and 9.5 ps at FF
   [INFO FLW-0972] one BUFx2_ASAP7_75t_R delays a branch by 27.4 ps at SS and 11.4 ps at FF
   [INFO FLW-0974] mean insertion delay 431.4 ps at SS and 221.8 ps at FF, held to 495.0 and 257.0 ps
   [INFO FLW-0975] targets 449.1 ps at SS and 233.7 ps at FF: 190 buffers, spread 19.1 and 13.2 ps, insertion 452.8 and 232.0 ps by the sum of delays
   [INFO FLW-0973] 190 balance buffers, spread 18.2 ps at SS and 13.6 ps at FF (estimate)
   [INFO FLW-0977] 436 port registers, their latest clock 29.2 ps after the mean at SS and 23.3 ps at FF (bound 40.45 ps)
   ECO setup repaired (estimate): setup/slow 20.07 ps, hold/slow 12.90 ps, slew/slow 0, setup/fast 154.03 ps, hold/fast 8.02 ps, slew/fast 0, port skew 27.0 / 22.2 ps, setup endpoints 0, hold endpoints 0, cells 116121
   [INFO FLW-0962] 1353 cells added (0 delay cells), 60 resized, 0 moved
   [INFO FLW-0963] 2623 nets changed, 781 of them clock nets
   ECO after (extracted): setup/slow 10.70 ps, hold/slow 14.48 ps, slew/slow 0, setup/fast 153.15 ps, hold/fast 2.89 ps, slew/fast 0, port skew 27.2 / 22.1 ps, setup endpoints 0, hold endpoints 0, cells 116121

Sign-off and own checks
-----------------------

``make signoff_checks REVISION=base`` on the checkout of c20ed10 (40 min
49 s, 12.7 GB peak); ``signoff run --record`` gave SIGNOFF FAIL, 26
passed, ``rtl`` open, ``slack`` failed:

===============================  ==========================  ==========================
base                             ECO database of 1728d0a     ECO database of c20ed10
                                 (stage of 824d76a)
===============================  ==========================  ==========================
setup at SS                      +9.5 ps                     +10.7 ps
hold at FF                       +2.3 ps                     -2.6 ps (6 endpoints)
hold at SS                       +9.2 ps                     +9.7 ps
port skew SS / TT / FF           43.9 ps at SS               36.0 / 35.0 / 34.8 ps
clock pin slew at TT             36.1 ps                     37.2 ps
power at SS (estimate)           107.6 mW                    107.8 mW
IR drop (estimate)               1.58%, 9.97 mV              1.58%, 9.97 mV
rtl                              114 registers differ        114 registers differ
placed cells, utilization        110,679, 47.3%              110,675, 47.3%
tree: insertion SS / FF          473.9 / 240.3 ps            460.5 / 233.4 ps
tree: branch spread SS / FF      25.0 / 20.8 ps (FAIL)       19.0 / 15.1 ps
routed: insertion SS / FF        459.0 / 235.5 ps            453.1 / 232.3 ps
routed: branch spread SS / FF    27.2 / 18.0 ps              20.4 / 13.6 ps
===============================  ==========================  ==========================

The other own checks pass: floorplan and scan targets, SLVT 8.9%,
scan shift (16 chains, 978 cycles), ``make rtl_unscanned`` (7 of 7),
the model's tests (36 of 36), the four-state run (3 results) and the
views (9 files). ``signoff run --release`` on the same database, with
its own ``--out`` (checkout of 095b9d3, whose configuration is the
same, 4 threads): SIGNOFF FAIL, 27 passed, ``rtl`` and ``slack``
failed.

The hold miss::

   fail hold/func/FF: -0.002598 ns (at least 0), scan_in[3] to
   u_pred.bil_w_third$_DFFE_PP_/SI; 6 of 29982 endpoints miss, by
   0.005612 ns in all

The input delay of ``scan_in[3]`` counts from the clock pin of
``u_seq.u_dt.p_line[32]`` (232.3 ps at FF), whose path from the root
passes ``eco_balance_12223888``, a balance buffer of this ECO stage.
The stage had read the constraints once, before its balance and useful
skew; its own extraction after the reroute gave hold at FF +2.89 ps on
all endpoints. Sign-off picks the reference register when it reads the
constraints, on the finished database. The stage now reads them again
after its clock changes, and once more after its extraction. Run on the
same routed database up to its reroute (4 threads, a build folder of its
own), the re-read moved the estimate as follows::

   ECO useful skew (299 buffers, estimate): setup/slow -9.79 ps, ... hold/fast -8.48 ps, ...
       setup endpoints 19, hold endpoints 46, cells 115257
   ECO constraints read again (estimate): setup/slow -0.99 ps, ... hold/fast -8.48 ps, ...
       setup endpoints 1, hold endpoints 51, cells 115257
   ECO setup repaired (estimate): setup/slow 20.07 ps, ... hold/fast 8.02 ps, ...
       setup endpoints 0, hold endpoints 0, cells 116188

The five more hold endpoints are those that the stale reference hid.
The whole stage with the re-read has not been run; the base's figures
in the README are those of c20ed10.

Observations
------------

- The routed clock wires moved the base's branch means: 19.0 and 15.1
  ps apart at the tree (placement estimates), 33.1 and 22.7 ps on
  sign-off's parasitics of the routed database. The tree step's
  estimates of the clock nets thus differ from the routed wires by more
  than its own balance reaches; the ECO balance makes up for it here.
  Its cause has not been looked into.
- On the drop's database of 570b4a6, the tighter balances left less
  setup slack after the sizing repair (see the trial table). On the
  base the stage reached its 20 ps aim.
- The drop's global route with the tree step of 19be716 (``make
  global_route REVISION=satd8`` on 5392572, 8 threads, 52 min): -10.2
  ps, TNS -0.069 ns, hold +4.6 ps, no overflow, 129,494 cells; own tree
  check on its tree database 475.9 / 245.8 ps, 26.8 / 19.5 ps, as in
  run record "Tree balance at both corners, and the builder's delays".

Not run
-------

- The ECO stage with the constraints read again, to the end, on either
  revision, and its sign-off.
- The drop's detailed route and ECO stage from the global route above.
- ``make signoff`` in one piece.
