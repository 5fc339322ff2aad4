Caroni-IMD release status
=========================

Release 1.0 is defined as the commit whose ``make signoff`` run, from a
clean checkout, gives the README's figures for both revisions. No such
run has been made yet, so release 1.0 is not cut. The base half of
``make signoff`` ran in one piece from an empty build/ on the checkout
of 1728d0a (5 h 41 min at 8 threads, 41.6 GB peak). The base was then
rebuilt from its placed database with the tree step of 19be716 (``make
final`` on 5392572), taken through the ECO stage by ``make eco`` on the
checkout of 095b9d3, and through the ECO closing round, sign-off and the
own checks by ``make eco_close`` and ``make signoff_checks`` on the
checkout of eb05dc3; the README's base figures come from that run, which
gives SIGNOFF PASS, and ``signoff run --release`` on the same database
passes too. The final drop was routed with the tree step of 19be716
(``make final REVISION=satd8`` on 7fd77e5) and taken through the ECO
stage and the closing round by ``make eco_close REVISION=satd8`` on the
checkout of eb05dc3, and signed off with the own checks by ``make
signoff_checks REVISION=satd8`` on the checkout of 77e0b04; the
README's final-drop figures come from that run, which gives SIGNOFF
PASS, and ``signoff run --release`` on the same database passes too. Two
of the drop's own checks are not met (below), so the drop is not signed
off.

Verdicts
--------

====================================  ===========================  =====================================
configuration                         run                          verdict
====================================  ===========================  =====================================
``signoff/caroni_imd.toml``           ``signoff run --record`` in  SIGNOFF PASS: 28 checks passed,
(base)                                ``make signoff_checks``,     nothing pending
                                      checkout of eb05dc3
``signoff/caroni_imd.toml``           ``signoff run --release``    SIGNOFF PASS: 29 checks passed
(base)                                on the same database,
                                      checkout of cf0c4ee
``signoff/caroni_imd_satd8.toml``     ``signoff run --record`` in  SIGNOFF PASS: 29 checks passed
(final drop)                          ``make signoff_checks``,
                                      checkout of 77e0b04
``signoff/caroni_imd_satd8.toml``     ``signoff run --release``    SIGNOFF PASS: 30 checks passed
(final drop)                          on the same database,
                                      checkout of 77e0b04
====================================  ===========================  =====================================

``signoff run --release`` cannot pass while signoff/pending holds a row
keyed to one of the command's checks, since the release bars allow
nothing open. The final drop's two rows are keyed to the project's own
floorplan check (``satd8_utilization``, ``satd8_placed_cells``), which
the command does not judge, so its release run passes while they stand.

Pending
-------

- Final drop: utilization 57.2% against 52 +-2 and 131,116 placed cells
  against 119,000 +-10%, on the closing round's database (own floorplan
  check, OPEN). Since edfa6d2 the drop's flow builds its clock tree of
  BUFx12 without the builder's dummy loads, 1.4 points of utilization
  and 2,229 cells less at the tree; the signed-off database was built
  before that change. Routed with it on edfa6d2, the drop has 126,722
  cells and 55.32% before its ECO stage, and 127,771 cells and 55.57%
  after the ECO stage and closing round (af590ee); sign-off has not run
  on that database.
- ``make signoff`` has not run in one piece for both revisions.
