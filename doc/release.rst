Caroni-IMD release status
=========================

Release 1.0 is defined as the commit whose ``make signoff`` run, from a
clean checkout, gives the README's figures for both revisions. No such
run has been made yet, so release 1.0 is not cut. The base figures in
the README come from the ECO stage of e984353 on the routed database of
7a3caf0 and the sign-off run of that ECO database; the final-drop
figures from its global route.

Verdicts
--------

====================================  ===========================  =====================================
configuration                         run                          verdict
====================================  ===========================  =====================================
``signoff/caroni_imd.toml``           ``signoff run --record`` on  SIGNOFF OPEN: rtl open, 27 checks
(base)                                the ECO database of          passed (runs/signoff.csv)
                                      7a3caf0 (base_eco),
                                      checkout of 9cacbca
``signoff/caroni_imd_satd8.toml``     ``signoff run --release``    SIGNOFF FAIL: lock, design, bench,
(final drop)                          on the checkout of a8c51ff   coverage (99.7%, 99.5%) and mutants
                                                                   (30 of 30, 18 of 20) passed; every
                                                                   layout check fails, because the
                                                                   final drop has no routed database
====================================  ===========================  =====================================

``signoff run --release`` cannot pass on the base while signoff/pending
holds a row, since the release bars allow nothing open.

Pending
-------

- Base ``rtl`` check on the ECO database of 7a3caf0: 114 registers of
  the lanes' ``shifted7``. The synthesized netlist of 3211bf8 passes the
  check and its routed netlist fails with the same 114, so the misses
  arise between synthesis and the routed database; the step is not
  found.
- The routed base of 3211bf8 before its ECO stage: setup -32.8 ps at SS
  on 19 endpoints, hold -5.6 ps at FF on 14 (sign-off's slack check).
- Skew between gate branch means on the ECO database: 32.5 ps at SS and
  23.5 ps at FF, against 30 and 20 (own check). The ECO stage of 1a46ec4
  balances the branches on sign-off's parasitics (estimate 23.6 and
  15.4 ps) and has not routed yet.
- Final drop: utilization 53.2% placed against 48.6 +-2 (flow of
  b383f27); in the flow of ca22690 setup -59.6 ps at global route and
  gate branches over the 500 ps insertion budget; no detailed route,
  views or layout sign-off yet.
- ``make signoff`` has not run in one piece from a clean checkout.
