Threshold-voltage closing round and the rtl check
=================================================

The base's ECO database of 095b9d3 missed hold at FF by 1.4 ps on one
path, and the closing round that added delay buffers could not route
among the kept wires (run record "ECO closing round and the router's
allocator"). This record replaces that round with one that swaps cells
between threshold-voltage flavors and routes nothing, and takes the
``rtl`` check's list of unpartnered registers to its cause.

The rtl check tried again
-------------------------

``signoff run -j 2 --only rtl`` (signoff 1.6d, own ``--out``) on the
base's ECO database of 095b9d3 (``base_eco``), 3 min 50 s, 2.8 GB:
OPEN, the same 114 of 15,161 registers differ (the lanes' ``shifted7``).
Its notes say that 77 registers of the RTL have no partner in the
netlist, that every difference comes through those registers, and that
registers which synthesis moved or recoded are to keep their names or be
listed under ``[[retimed]]``; its list of points (``rtl/points.txt``)
names them:

=================================================  =====  ===================================
RTL registers without a partner                    count  in the synthesized netlist
=================================================  =====  ===================================
``u_seq.orig_block`` bits 0-19 and 40-59           40     absent: samples 0, 1, 4 and 5 of
                                                          the first half, which the second
                                                          half never reads (``imd_seq``,
                                                          RESIDUALS)
``u_pred.g_lane[*].u_lane.rows6`` bits 0-2, 21     30     absent in every lane
``u_pred.g_lane[1..7].u_lane.shift6[1]``           7      lane 0's copy alone
=================================================  =====  ===================================

The names were checked in ``1_2_yosys.v`` of the base: bits 20-39 and
60-159 of ``orig_block`` are there, bits 3-20 and 25-43 of each lane's
``rows6``, and ``shift6`` of lane 0 alone. A copy of the configuration
with these registers under ``[[retimed]]`` (bits 0-2 and 21 of every
lane's ``rows6`` by pattern, 32 registers, two more than the check's
list; a first try whose reason was one word stopped with "each
[[retimed]] needs its reason") gave PASS, 7 of 7 items, in 446 s (``--only rtl``, own ``--out``), the
registers that they feed resting on the check's random runs.

So the check serves the design once it is told which registers synthesis
removed or recoded, as its documentation provides. The earlier finding
that the check loses merged registers only where the netlist has scan
flip-flops was a reading of when the pairing happened to succeed, not a
fault of the command: the ``tool:`` row is withdrawn, the entry is in
signoff/caroni_imd.toml, and the stand-in ``make rtl_unscanned``, whose
only reason was that row, is removed with its script and test case.

Closing round by threshold-voltage swaps
----------------------------------------

In the kit's LEF the R, L and SL flavors of a cell differ only in their
implant layers (``RVTN``/``RVTP`` against ``LVTN``/``LVTP``; compared
for BUFx2, HB1xp67, DFFHQNx1, SDFHx1, INVx2 and BUFx4f), so a swap moves
no cell and no wire, and sign-off's parasitics of the ECO database stay
those of the result. The path that missed has one cell between the port
and the flop, ``hold24290`` (``BUFx2_ASAP7_75t_R``), already the slowest
flavor; the capturing flop is ``SDFHx1_ASAP7_75t_L``. Trial swaps of
that flop in OpenSTA on sign-off's parasitics (diagnostic session, not a
flow step):

=====================  ===============  ===============  ===================
flop flavor            hold FF at SI    hold SS at SI    setup at its QN
=====================  ===============  ===============  ===================
L (as routed)          -1.51 ps         +19.82 ps        +241.46 ps
R                      +2.14 ps         +24.71 ps        +200.51 ps
SL                     -3.79 ps         +14.21 ps        +266.25 ps
=====================  ===============  ===============  ===================

``flow/eco_close.tcl`` now does this for every endpoint under 3 ps of
setup (towards faster flavors) and then of hold (towards slower ones,
the capturing flop either way), one swap at a time along the endpoint's
worst path, keeping a swap only where no corner's worst slack falls
below the lesser of its figure before and 3 ps and no slew or
capacitance limit is newly broken. Clock tree cells are never swapped.
``make eco_close`` extracts sign-off's parasitics of the ECO database
(``signoff run --only parasitics``), runs the round, then the flow's
final report and GDS merge in the flow variant ``base_close``; sign-off,
the own checks and the views now read that database, and ``make
signoff`` runs it after the ECO stage.

``make eco_close REVISION=base NUM_CORES=4`` on the checkout with these
changes (not yet committed at the run; the script is the one committed
with this record), 14 min 50 s in all, 4.3 GB peak; the round itself
161 s:

===============================  ==============================  ============================
endpoint                         swap                            slack
===============================  ==============================  ============================
``left_arr[30]`` D (setup)       ``_136682_`` OA211x2 R to L     +2.82 to +16.98 ps
``u_pred.bil_w_third`` SI        the flop, SDFHx1 L to R         -1.51 to +2.14 ps (FF)
``cfg_rate[7]`` D                launching flop                  +2.38 to +11.09 ps
                                 ``u_cmd.g_rate[0].entries[7]``
                                 L to R
``u_nbr.in_data[16]`` D          the flop, L to R                +2.52 to +5.54 ps
===============================  ==============================  ============================

Before: setup +2.82 ps at SS, hold +12.38 ps at SS and -1.51 ps at FF,
one hold endpoint. After: setup +5.12 ps at SS, hold +12.38 ps at SS and
+2.14 ps at FF, no endpoint missing, no slew or capacitance violation;
logic cells R 75,421 to 75,423, L 25,237 to 25,235, SL 9,827. The scan
input endpoint stays under the 3 ps target, since no other swap on its
path raised it.

Sign-off of the closing round's database
----------------------------------------

``signoff run -j 2 --only rtl,slack,clocks,electrical`` on the
``base_close`` database (own ``--out``, 23 min 27 s, 4.2 GB, beside the
final drop's detailed route): rtl PASS (7 of 7; 524 of 45,701 compare
points rest on 20,000 random cycles), clocks PASS (10 of 10),
electrical PASS (13 of 13), and slack met everywhere (setup +5.119 ps,
hold +2.227 ps) but failed two items, since the pending rows of hold at
FF no longer had anything under them; the command's note asked for the
rtl row to go as well. The three rows are removed.

``make signoff_checks REVISION=base NUM_CORES=6`` on the checkout of
eb05dc3 (the ``base_close`` database above; beside the final drop's ECO
stage): ``signoff run --record`` gave SIGNOFF PASS, 28 checks passed
(frozen, antenna, rebuilt, levels, faults and record do not apply), with
nothing pending:

===============================  =========================================
figure                           base_close (eb05dc3)
===============================  =========================================
setup, SS, ``func``              +5.119 ps, ``u_refb.left_group[1]`` to
                                 ``left_arr[50]``
hold, FF, both modes             +2.227 ps, ``scan_in[3]`` to
                                 ``u_pred.bil_w_third`` SI
hold, SS / TT                    +12.377 / +9.099 ps
port skew, ``func``, SS/TT/FF    37.0 / 34.4 / 34.2 ps (limit 45.45)
clock pin slew, TT               35.7 ps (limit 60)
power, SS, workload              107.8 mW (estimate)
IR drop, worst rail              1.58%, 9.97 mV (estimate)
rtl                              7 of 7 items, 524 of 45,701 points on
                                 random runs
===============================  =========================================

The own checks all passed: utilization 47.3%, 110,742 placed cells,
SLVT 8.9% (9,827 cells), floorplan and scan targets (16 chains of 913 to
914 flops), the clock tree at the tree (460.5 and 233.4 ps, branch
spreads 19.0 and 15.1 ps) and routed (452.9 and 232.2 ps, 18.4 and 13.8
ps), the scan shift simulation (16 chains, 14,621 flops, 978 cycles),
the model's tests (36), the four-state run (3 results, 3,020 cycles) and
the views. The target took 40 min 47 s, 12.8 GB at most in one process,
and ended "all sign-off steps passed (base)".

Not run
-------

- ``signoff run --release`` on the ``base_close`` database.
- ``make signoff`` in one piece: the base's stages ran one after the
  other, each from the last one's database with matching stamps.
