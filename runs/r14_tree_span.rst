Clock tree: far leaves and late branches
========================================

Two faults of the tree steps showed up this time, one on each revision.

Far leaf buffers
----------------

Sign-off's clocks check on the base's ECO database (ECO stage of
1a46ec4) failed the clock pin slew::

   fail slew/func/TT: 99.066 ps (at most 60), u_seq.dt_cost[25]$_DFFE_PP_/CLK; 64 of 14621 pins over

Of the 80 slowest clock pins at SS, 61 hang on six leaf buffers of
``u_seq.u_dt.u_gate.u_icg_clone14``. That clone drives a group of 88
registers that ``flow/clock_prepare.tcl`` formed by halving the gate's
registers until no group held more than 160, so nothing bounded its box:
its registers lie at x = 75 to 222 um, most of them beyond 186 um. The
tree builder put all eight leaf buffers of the group between 143 and
162 um, up to 102 um from the centre of their registers, and the
router ran the leaf wires on M2 to M4 (36 um of M2 to
``u_seq.dt_cost[25]``, 26.8 ps of wire delay). Over the whole tree
database, 20 leaf buffers stood more than 25 um from their registers.

Fix: a group is also halved while its box is wider or taller than
``CLOCK_GATE_SPAN`` (60 um, flow/config.mk). On the placed base of the
checkout's flow, rerun from the tree step (flow variant ``base_span``,
4 threads):

===============================  ==============  ==============
tree database of the base        before          with the span
===============================  ==============  ==============
gate clones                      77              105
branches                         139             167
leaf buffers over 25 um away     20              2
farthest leaf buffer             101.8 um        34.7 um
insertion SS / FF (own check)    475.4 / 241.2   473.9 / 240.3
branch spread SS / FF            21.9 / 16.3     25.0 / 20.8
===============================  ==============  ==============

The spread at FF is now 0.8 ps over its 20 ps budget at the tree. The
flow balances the branches at SS only, and the ECO stage balances them
again at both corners on sign-off's parasitics, which took the base from
20.6 to 16.2 ps at FF after routing. The fixed tree has not been routed.

Late branches
-------------

The final drop with the store clock gates (patch of 8ebc7b5) missed both
tree budgets::

   FAIL  latency_SS             mean insertion delay 517.1 ps over 18556 registers, budget 500 ps
   FAIL  branch_skew_SS         branch means 502.0 (u_nbr.g_slot\[3\].u_slot_gate.u_icg) to 547.0 ps (u_nbr.u_corner_gate.u_icg), 159 branches, budget 30 ps

The branch balance of ``flow/clock_finish.tcl`` runs four rounds. In
each, a branch gets buffers for its distance to the target, and a branch
more than half a buffer late loses one. The rounds of the drop did not
settle::

   [INFO FLW-0927] round 2: 3 changes, delay buffers of 20.7 ps, branches arrive 501.9 to 529.7 ps
   [INFO FLW-0927] round 3: 3 changes, delay buffers of 20.7 ps, branches arrive 502.1 to 546.5 ps

Three small branches swung across the target in every round, and the
last round left them 30 ps late. A branch still more than half a buffer
late after the rounds now loses its last buffer, with no buffer added
after it. By the base's log the step takes nothing out there (its
latest branch is 10.9 ps late, half a buffer 11.0 ps).

With both fixes the drop's tree (patch of 8ebc7b5, 4 threads) passes
the skew budgets and still misses the insertion budgets by 17 and 4 ps:

===============================  ==============  ==============
tree database of the final drop  before          with both fixes
===============================  ==============  ==============
gate clones                      92              129
branches                         159             196
leaf buffers over 25 um away     --              3
insertion SS / FF (own check)    517.1 / 264.1   517.3 / 264.4
branch spread SS / FF            45.0 / 29.8     29.4 / 19.5
===============================  ==============  ==============

The balance holds every branch back to the latest one, which arrives at
517.1 ps at SS before balancing against 475.1 ps in the base, so the
drop's insertion delay is set by its latest branch and not by the
balance. We have not found why that branch is 42 ps later than the
base's.

Not run
-------

- Neither fix has been routed. The base's routed figures in the README
  come from the tree before them.
- The base and the drop ran their tree steps at 4 threads here, and
  ``make signoff`` runs them at 8.
