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
gives SIGNOFF PASS. The final drop was routed and taken through the ECO
stage, sign-off and the own checks by ``make eco`` and ``make
signoff_checks`` with ``REVISION=satd8`` on the checkout of 570b4a6, and
the README's final-drop figures come from that run. Since then the tree
step, the ECO stage and the closing round have changed, and the drop is
being taken through them.

Verdicts
--------

====================================  ===========================  =====================================
configuration                         run                          verdict
====================================  ===========================  =====================================
``signoff/caroni_imd.toml``           ``signoff run --record`` in  SIGNOFF PASS: 28 checks passed,
(base)                                ``make signoff_checks``,     nothing pending
                                      checkout of eb05dc3
``signoff/caroni_imd.toml``           ``signoff run --release``    not run yet on this database
(base)                                on the same database
``signoff/caroni_imd_satd8.toml``     ``signoff run --record`` in  SIGNOFF FAIL: 27 checks passed, slack
(final drop)                          ``make signoff_checks``,     (hold -0.1 ps at FF on one endpoint)
                                      checkout of 570b4a6 with     and clocks (port skew 75.7 ps against
                                      the drop's grid feed         45.45) failed
``signoff/caroni_imd_satd8.toml``     ``signoff run --release``    SIGNOFF FAIL: 28 checks passed, slack
(final drop)                          on the same database         and clocks failed as above
====================================  ===========================  =====================================

``signoff run --release`` cannot pass while signoff/pending holds a row,
since the release bars allow nothing open.

Pending
-------

- Final drop, hold: one endpoint 0.1 ps short at FF in both modes, on
  the ECO database.
- Final drop, port skew: 75.7 ps at SS against 45.45, from useful skew
  on port registers in the ECO stage.
- Final drop, gate branch spread on the routed database: 36.3 ps at SS
  and 24.2 ps at FF against 30 and 20.
- Final drop: utilization 57.2% against 52 +-2 and 131,206 placed cells
  against 119,000 +-10%, on the ECO database.
- Final drop clock tree: mean insertion 517.3 ps at SS and 264.4 ps at
  FF against 500 and 260 on the tree database of 570b4a6's tree step;
  the checkout's tree step gives 475.9 and 245.8 ps, taken to global
  route (-10.2 ps) and not yet routed.
- ``make signoff`` has not run in one piece for both revisions.
