Caroni-IMD release status
=========================

Release 1.0 is defined as the commit whose ``make signoff`` run, from a
clean checkout, gives the README's figures for both revisions. No such
run has been made yet, so release 1.0 is not cut. The base half of
``make signoff`` ran in one piece from an empty build/ on the checkout
of 1728d0a (5 h 41 min at 8 threads, 41.6 GB peak). The base was then
rebuilt from its placed database with the tree step of 19be716 (``make
final`` on 5392572) and taken through the ECO stage, sign-off and the
own checks by ``make eco`` and ``make signoff_checks`` on the checkout
of 095b9d3, and the README's base figures come from that run. A closing
round of the ECO stage (``make eco_close``) is on trial and not part of
``make signoff``. The final drop was routed and taken through the
ECO stage, sign-off and the own checks by ``make eco`` and ``make
signoff_checks`` with ``REVISION=satd8`` on the checkout of 570b4a6,
and the README's final-drop figures come from that run. Since then the
tree step and the ECO stage have changed, and the drop has been taken
with them only to global route.

Verdicts
--------

====================================  ===========================  =====================================
configuration                         run                          verdict
====================================  ===========================  =====================================
``signoff/caroni_imd.toml``           ``signoff run --record`` in  SIGNOFF OPEN: 26 checks passed, slack
(base)                                ``make signoff_checks``,     open (hold -1.4 ps at FF on one scan
                                      checkout of 095b9d3          input path) and rtl open (a ``tool:``
                                                                   row), both in signoff/pending
``signoff/caroni_imd.toml``           ``signoff run --release``    SIGNOFF FAIL: 27 checks passed, rtl
(base)                                on the same database,        and slack failed, since the release
                                      checkout of 312802d          bars take no pending row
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

- Base ``rtl`` check, a ``tool:`` row. The ECO databases fail it on the
  lanes' ``shifted7`` registers and pass it once their scan flip-flops
  are replaced by their plain twins (``make rtl_unscanned``, passed).
  Tried again with signoff 1.6d, with the same result.
- Base, hold: one path from ``scan_in[3]`` 1.4 ps short at FF in both
  modes, on the ECO database of 095b9d3. The ECO stage's whole-block
  reroute moved it by 9.5 ps after its repair; the closing round that
  routes only its own changes has not yet finished.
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
