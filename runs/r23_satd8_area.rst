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
