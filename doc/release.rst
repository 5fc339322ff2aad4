Caroni-IMD release status
=========================

Release 1.0 is defined as the commit whose ``make signoff`` run, from a
clean checkout, gives the README's figures for both revisions. Both
halves in one run take about 12 hours, longer than a run on this
machine may last, so release 1.0 is not cut.

The base half ran in one piece: ``make signoff SIGNOFF_REVISIONS=base
NUM_CORES=8`` from a clean clone of f57cabc with an empty build/
(6 h 10 min, 41.8 GB peak). It gives SIGNOFF PASS and every own check
passes, and its routed, ECO-stage and closing-round databases are byte
for byte those of the stage-by-stage build that first signed the base
off (``make final`` on 5392572, ``make eco`` on 095b9d3, ``make
eco_close`` and ``make signoff_checks`` on eb05dc3). ``signoff run
--release`` on that database passes (29 checks, on the checkouts of
cf0c4ee and f77c7d4; 21 min at 12 jobs on the latter).

The final drop was routed with its tree of BUFx12 (``make final
REVISION=satd8`` on edfa6d2), taken through the ECO stage by ``make
eco_close REVISION=satd8`` on the checkout of af590ee and through the
closing round of 8f1c606, and signed off with the own checks by ``make
signoff_checks REVISION=satd8`` on the checkout of 8f1c606; the
README's final-drop figures come from that run, which gives SIGNOFF
PASS. ``signoff run --release`` on the same database passes too (own
``--out``, about 58 minutes at 4 jobs). One of the drop's own checks is
not met (below), so the drop is not signed off. Its half has not run in
one piece on one commit.

Verdicts
--------

====================================  ===========================  =====================================
configuration                         run                          verdict
====================================  ===========================  =====================================
``signoff/caroni_imd.toml``           ``signoff run --record`` in  SIGNOFF PASS: 27 checks passed,
(base)                                ``make signoff``, clean      nothing pending (``lock`` does not
                                      clone of f57cabc             apply outside the project's folder)
``signoff/caroni_imd.toml``           ``signoff run --release``    SIGNOFF PASS: 29 checks passed
(base)                                on the same database,
                                      checkout of f77c7d4
``signoff/caroni_imd_satd8.toml``     ``signoff run --record`` in  SIGNOFF PASS: 29 checks passed
(final drop)                          ``make signoff_checks``,
                                      checkout of 8f1c606
``signoff/caroni_imd_satd8.toml``     ``signoff run --release``    SIGNOFF PASS: 30 checks passed
(final drop)                          on the same database,
                                      checkout of 8f1c606
====================================  ===========================  =====================================

``signoff run --release`` cannot pass while signoff/pending holds a row
keyed to one of the command's checks, since the release bars allow
nothing open. The final drop's row is keyed to the project's own
floorplan check (``satd8_utilization``), which the command does not
judge, so its release run can pass while it stands.

The first sign-off of the drop's database with the BUFx12 tree, on the
closing round of af590ee (``make signoff_checks REVISION=satd8`` on
756de3a), failed ``clocks`` on port skew (48.4 ps at SS against 45.45),
and the own clock tree check failed the spread of the gate branches at
SS (31.3 ps against 30). The closing round of 8f1c606 mends both (run
record "Clock arrivals in the closing round, and the final drop signed
off with its BUFx12 tree").

Pending
-------

- Final drop: utilization 55.6% against 52 +-2 on the closing round's
  database (own floorplan check, OPEN). Its placed cell count, 127,771,
  is inside its band since the drop's flow builds its clock tree of
  BUFx12 without the builder's dummy loads (edfa6d2).
- ``make signoff`` has not run in one piece for both revisions.
