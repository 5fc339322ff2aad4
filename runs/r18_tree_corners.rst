Tree balance at both corners, and the builder's delays
======================================================

Two own tree checks missed: the base's tree database spreads its gate
branch means over 20.8 ps at FF against 20, and the final drop's tree
has a mean insertion of 517.3 ps at SS and 264.4 ps at FF against 500
and 260. This record finds the cause of the first, adds a balance at
both corners to the tree step, and puts back the step that takes the
tree builder's delay buffers out above the latest branch, which the
new balance now allows. The tree step changes for both revisions, so
the routed databases whose figures the README gives are no longer
what the checkout builds; they were built with the tree step of
570b4a6.

Cause of the FF spread
----------------------

On the base's tree database (``4_cts.odb`` of the clean rebuild of
1728d0a), the branch means at SS lie from 459.5 to 484.5 ps. The balance
adds whole buffers of about 22 ps and stops within half of one, so at
SS the means spread over about one buffer. At FF each branch also
differs of its own: a line fitted through the 167 pairs of means gives
FF = 0.501 SS + 2.8 ps, and the branches lie from -5.1 to +7.6 ps off
the line FF = 0.507 SS, with no trend in the number of delay buffers.
With 0.507 times 25.0 ps from SS and 12.7 ps of their own, the FF
spread comes to 20.8 ps.

The branches can thus meet 20 ps at FF only if they lie closer at SS
than whole buffers allow.

A finer step
------------

``BUFx2`` comes in three threshold voltages on one footprint. Switched
in place on the 283 delay buffers of that database (OpenSTA,
placement estimates):

======================  ==========  ==========
delay buffer            SS          FF
======================  ==========  ==========
``BUFx2_ASAP7_75t_SL``  18.0 ps     9.2 ps
``BUFx2_ASAP7_75t_L``   21.6 ps     10.3 ps
``BUFx2_ASAP7_75t_R``   27.9 ps     12.1 ps
======================  ==========  ==========

A mix of them in a branch's chain moves it by about 3 and 6 ps at SS
and 1 and 2 ps at FF a buffer. The new step (``flow/clock_finish.tcl``,
section FINE BALANCE AT BOTH CORNERS) gives every branch that lies more
than a quarter of a budget from the target at either corner the count
and mix that brings it nearest at both corners, as shares of the
budgets (30 ps at SS, 20 ps at FF).

Found on the way, from a script that runs the step on a stored tree
database:

- A cell switched with ``replace_cell`` loses the parasitic estimates
  of its nets until ``estimate_parasitics`` runs again. On one branch
  the mean read 523.2 ps before a new estimate and 549.6 ps after it.
  The first forecasts, read without one, were up to 30 ps short, and
  the first round spread the drop's branches over 60.8 ps at SS. The
  step now estimates again after every switch.
- What a master gives a branch is not only its own delay: the buffer
  next to the gate sets the slew at the gate's clock pin and so the
  gate's own delay. The step fits, over all branches, a part per buffer
  and a part for the buffer next to the gate (on the drop's tree: RVT
  +5.8 ps a buffer and +2.4 ps next to the gate at SS, SLVT -3.1 and
  -1.8 ps, against LVT).
- Three branches of the base swung between two mixes from round to
  round. A branch now never goes back to a mix that it has had.

The first version of the step read each master's own delay (input to
output) instead, and stopped after two rounds. Run in the flow on the
base's placed database of 1728d0a (a build folder of its own, 4
threads), with nothing else changed:

===============================  ==================  ==================
base                             tree step of        first fine balance
                                 570b4a6
===============================  ==================  ==================
insertion SS / FF (tree)         473.9 / 240.3 ps    473.5 / 240.3 ps
branch spread SS / FF (tree)     25.0 / 20.8 ps      17.9 / 12.6 ps
global route, setup at SS        -13.63 ps           -13.84 ps
global route, TNS                -0.122 ns           -0.047 ns
global route, hold violations    0                   0
===============================  ==================  ==================

The global route figures are the flow's own report after that stage.
The balance thus costs no setup at global route on the base.

The builder's delays
--------------------

On the drop, the latest branch before balancing is clone 5 of
``u_seq.u_dt.u_gate``, behind three delay buffers of the tree builder
(run record "Base sign-off with the tree fixes, and the final drop's
global route"). The step that took such buffers out, judged from the
arrivals before each removal, was kept out of the flow because it left
the base's SS spread at 30.2 ps, and the version without a bound took
out 14 and slowed the drop's global route to -112.0 ps (run record "Base
rebuilt in one piece, and the final drop's global route").

It comes back with a measured bound: each of the builder's delay buffers
on the latest branch's path is taken out on trial, largest delay first,
and stays out only if its branch then arrives at least half the
buffer's delay earlier and the latest branch earlier at all. Otherwise
it is put back. On the drop's tree it took out 5 buffers (517.1 to 476.2
ps for the latest branch before balancing) and on the base 3 (473.1 to
459.1 ps).

The tree step of 19be716 (both changes, the fine balance in its last
form) on the placed databases of 1728d0a (base) and of the drop's
run of a14982b, in a build folder of its own (2 and 3 threads), own
clock tree check on the tree database:

===============================  ============  ============  ============  ============
tree database                    base,         base,         final drop,   final drop,
                                 570b4a6       19be716       570b4a6       19be716
===============================  ============  ============  ============  ============
builder delays taken out         --            3             --            5
latest branch before balancing   473.1 ps      459.1 ps      517.1 ps      476.2 ps
insertion SS / FF                473.9 /       460.5 /       517.3 /       475.9 /
                                 240.3 ps      233.4 ps      264.4 ps      245.8 ps
branch spread SS / FF            25.0 /        19.0 /        29.4 /        26.8 /
                                 20.8 ps       15.1 ps       19.5 ps       19.5 ps
===============================  ============  ============  ============  ============

All four budgets pass on both revisions. The drop's FF spread has 0.5
ps to spare. Its earliest branch at FF (clone 3 of
``u_pred.u_gate_ctx``) is among the latest at SS (481.4 ps), and its
latest at FF (clone 1 of ``u_nbr.u_read_gate``) has no delay buffer. The
two differ at FF of their own, and a buffer moves a branch at FF by
about half of what it moves it at SS, so no mix closes that gap.

Not run
-------

- The global route, detailed route and ECO stage of either revision
  with the tree step of 19be716. The routed figures of the README come
  from the tree step of 570b4a6.
- The first fine balance and a version with the builder step were also
  run in the flow while the step was written; the figures of 19be716
  above come from its last form.
