Caroni-IMD release status
=========================

Release 1.0 is defined as the commit whose ``make signoff`` run, from a
clean checkout, gives the README's figures for both revisions. No such
run has been made yet, so release 1.0 is not cut. The base figures in
the README come from the steps of ``make signoff`` run stage by stage:
the flow and the ECO stage of 1a46ec4 in a worktree whose flow files
equal the checkout's, then ``make signoff_checks`` on the checkout of
f3de4c8. The final-drop figures come from its placement with the store
clock gates of design review D3.

Verdicts
--------

====================================  ===========================  =====================================
configuration                         run                          verdict
====================================  ===========================  =====================================
``signoff/caroni_imd.toml``           ``signoff run --record`` on  SIGNOFF FAIL: slack, clocks and
(base)                                the ECO database of the      electrical failed (now listed in
                                      checkout (base_eco),         signoff/pending), rtl open, 24
                                      checkout of f3de4c8          checks passed (runs/signoff.csv)
``signoff/caroni_imd.toml``           ``signoff run --record`` on  SIGNOFF OPEN: rtl open, 27 checks
(base, best routed)                   the ECO database of          passed
                                      7a3caf0, checkout of
                                      9cacbca
``signoff/caroni_imd_satd8.toml``     ``signoff run --release``    SIGNOFF FAIL: lock, design, bench,
(final drop)                          on the checkout of a8c51ff   coverage (99.7%, 99.5%) and mutants
                                                                   (30 of 30, 18 of 20) passed; every
                                                                   layout check fails, because the
                                                                   final drop has no routed database
====================================  ===========================  =====================================

``signoff run --release`` cannot pass on the base while signoff/pending
holds a row, since the release bars allow nothing open. It was not run
again on the base for this note.

Pending
-------

- Base ``rtl`` check: 114 registers of the lanes' ``shifted7``, a
  ``tool:`` row. Both ECO databases fail it and pass it once their scan
  flip-flops are replaced by their plain twins (``make rtl_unscanned``).
- Base setup: -7.6 ps at SS on 3 endpoints from ``u_refb.left_group[1]``.
- Base slew: 14 pins up to 0.336 ns against 0.32 ns at FF.
- Base clocks: clock pin slew up to 99.1 ps on 64 pins against 60 ps at
  TT, most behind far leaf buffers of one gate clone; port skew 46.5 ps
  against 45.45 ps at SS.
- Final drop: utilization 51.8% placed against 48.6 +-2 with the store
  clock gates; the first tree with them missed the insertion and skew
  budgets (517.1 and 45.0 ps at SS), and the tree rebuilt with the
  corrected branch balance, its routing, ECO stage, views and layout
  sign-off are not done.
- ``make signoff`` has not run in one piece from a clean checkout.
