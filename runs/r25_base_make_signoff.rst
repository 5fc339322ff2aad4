The base signed off by one make signoff from a clean clone
==========================================================

This record runs the base half of ``make signoff`` in one piece, on one
commit, from a clean clone with an empty build/: ``make signoff
SIGNOFF_REVISIONS=base NUM_CORES=8`` on f57cabc, under ``/usr/bin/time
-v``. The base had been signed off on a database built stage by stage
(``make final`` on 5392572, ``make eco`` on 095b9d3, ``make eco_close``
and ``make signoff_checks`` on eb05dc3). The half started before on
756de3a was fast-forwarded during its run and ended with the machine
inside its sign-off steps, so it left no verdict (run record "Clock
arrivals in the closing round, and the final drop signed off with its
BUFx12 tree"). f57cabc holds the flow of 8f1c606.

Result
------

``base: every sign-off step passed``, exit status 0, 6 h 10 min 3 s
wall clock, 550% CPU, largest process 41,785,684 KB (the ECO stage's
detailed route), no swap used.

The function checks of CI (``make ci_function``, 6 jobs) ran beside its
synthesis for 5 min 40 s. Nothing else ran beside the detailed route,
the ECO stage or the sign-off steps.

==========================  ======================  ========================================
step                        time                    result against the stage-by-stage base
==========================  ======================  ========================================
synthesis to global route   63 min                  ``3_place.odb`` and ``4_cts.odb`` equal
                                                    byte for byte; ``5_1_grt.odb`` differs in
                                                    bytes, as in the earlier clean run
detailed route              6,257 s, 38.8 GB        ``6_final.odb`` equal byte for byte
ECO stage                   6,640 s by its count    ``6_final.odb`` equal byte for byte;
                                                    +2.82 / -1.51 ps by its extraction
closing round               206 s                   no clock cell swap (port skew 37.15 ps,
                                                    spread 18.37 ps at SS); the same four
                                                    swaps; ``6_final.odb`` equal byte for byte
sign-off command            1,818 s at 8 jobs       SIGNOFF PASS, 27 passed
own checks and views        about 17 min            all passed
==========================  ======================  ========================================

Sign-off
--------

``SIGNOFF PASS caroni_imd: 27 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults, record``. ``lock`` does not apply in
a clone outside the project's folder, since the locked limits are
compared only there; in the project's folder it passes (``signoff
lock``). Every figure of the run's report equals that of the sign-off
run on eb05dc3 except the RTL simulation time, and its ``--record``
left runs/signoff.csv unchanged. Setup is +5.1 ps at SS, hold +2.2 ps
at FF and +12.4 ps at SS, and port skew 37.0 ps at SS.

Own checks
----------

- Floorplan and scan check: utilization 47.3% against 48 +-2, 110,742
  placed cells against 110,000 +-10%, 8.9% SLVT, 16 chains of 913 to
  914 flops.
- Clock tree at the tree: 460.5 and 233.4 ps, branch spreads 19.0 and
  15.1 ps. On the routed database: 452.9 and 232.2 ps, spreads 18.4 and
  13.8 ps.
- Scan shift: 16 chains, 978 cycles, no wrong bit.
- Model tests (36), the four-state run (3 results, 3,020 cycles) and
  ``make views`` passed.

Release run
-----------

``signoff run -j 12 --release`` with its own ``--out``, on the same
database in the project's folder on f77c7d4, gave SIGNOFF PASS with 29
checks passed (``lock`` and ``record`` among them) in 21 min 17 s, 13.1
GB.

What was not done
-----------------

- The final drop's half did not run. Both halves take about 12 hours
  one after the other, longer than a run on this machine may last, and
  the detailed routes and ECO stages of the two cannot overlap in 48 GB.
