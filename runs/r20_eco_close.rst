ECO closing round and the router's allocator
=============================================

The ECO stage of 095b9d3 reads the constraints again after its clock
changes, the fix for the base's hold miss at scan inputs (run record
"ECO bounds for port registers, branch chains, and the base rebuilt
with the tree of 19be716"). This record runs it on the base's routed
database, finds that its whole-block reroute still moves hold by about
10 ps, and tries a closing round that mends what is left without
routing the block again. It also records a trial of the router under
another memory allocator.

The base through the ECO stage of 095b9d3
-----------------------------------------

``make eco REVISION=base NUM_CORES=8`` on the checkout of 095b9d3, on
the routed database of ``make final`` on 5392572 (the stamps of every
flow stage matched). The stage took 5,224 s by its own count (87 min),
with 40.3 GB peak in its detailed route, and the final report and GDS
another 6 min. Its figures (estimates before the reroute, then its own
extraction):

==============================  =============  =============
step of the ECO stage           setup SS (ps)  hold FF (ps)
==============================  =============  =============
before (sign-off's parasitics)  -14.10         -6.35
branches balanced (190)         -7.92          -7.67
useful skew (299 buffers)       -9.79          -8.48
constraints read again          -0.99          -8.48
hold repaired (720 buffers)     -0.99          +8.02
setup repaired (sizing)         +20.07         +8.02
after the reroute (extracted)   +2.82          -1.51
==============================  =============  =============

Reading the constraints again brought the setup endpoints from 19 to 1
and the hold endpoints from 46 to 51 before the repairs, as the dry run
of the last record had shown. The whole-block reroute then took 17 ps of
setup and 9.5 ps of hold.

``make signoff_checks REVISION=base`` on that database (about 42 min):
``signoff run --record`` gave SIGNOFF OPEN, everything that failed being
on the pending list: setup +2.8 ps at SS, hold -1.4 ps at FF on one
endpoint in both modes (the six of the last record are gone), hold +12.4
ps at SS, port skew 37.0 ps at SS against 45.45 (34.4 at TT, 34.2 at FF),
clock pin slew 35.7 ps, power
107.8 mW and IR drop 1.58% (estimates), DRC and LVS clean, ``rtl`` 114
registers as before. Every own check passed: utilization 47.3%, 110,742
cells, SLVT 8.9%, the clock tree at the tree (460.5/233.4 ps, spreads
19.0/15.1 ps) and routed (452.9/232.2 ps, spreads 18.4/13.8 ps), scan shift (978 cycles), ``make rtl_unscanned``
(7 of 7), the model, the four-state run and the views.

``signoff run -j 4 --release`` on the same database (own ``--out``,
checkout of 312802d, 40 min) gave SIGNOFF FAIL: 27 passed, ``rtl`` and
``slack`` failed, since the release bars take no pending row.

The one hold miss, from sign-off's report (FF, ``func``)::

  clkbuf_4_1_0_u_refb.u_gate_left.u_icg_clone5_gclk/Y   0.2312
  left_arr[448]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)        0.2320
  input external delay                                  0.2320
  scan_in[3] (in)                                       0.2466
  hold24290/Y (BUFx2_ASAP7_75t_R)                       0.2722
  u_pred.bil_w_third$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)  0.2821  data arrival
  u_pred.bil_w_third$_DFFE_PP_/CLK                      0.2727
  clock uncertainty                                     0.2807
  library hold time                                     0.2836  data required
  slack (VIOLATED)                                     -0.0014

The worst setup path (SS, ``func``) runs from ``u_refb.left_group[1]``
to ``left_arr[30]``: data arrival 1.2389 ns, required 1.2417 ns, slack
+0.0028 ns.

The stage's own extraction gave -1.51 ps on the same hold path, so its
timing now agrees with sign-off's; what it cannot foresee is the reroute
of the whole block, which moved this path by 9.5 ps. Its hold repair
at 8 ps already inserted 720 buffers; a larger margin for every
endpoint was not tried.

Closing round, on trial
-----------------------

``flow/eco_close.tcl`` (``make eco_close``) runs after the ECO stage, as
a flow variant of its own (``base_close``), and is not part of ``make
eco`` or ``make signoff``. It reads sign-off's parasitics of the ECO
database, gives each endpoint with less than 4 ps of hold a chain of up
to three ``BUFx2`` (RVT) at its pin, taking a buffer out again if the
endpoint would keep less than 5 ps of setup, sizes cells within their
footprint where setup misses, legalizes only the new cells, and routes
again only the nets that it changed and the small nets (eight pins at
most) of the cells beside its new cells, keeping every other wire. On
the base it found four endpoints (the scan input path above,
``cfg_rate[7]``, ``u_nbr.in_data[16]`` and ``[18]``), each mended with one
buffer: hold at FF +4.74 ps by its estimate, setup unchanged at +2.82
ps. The attempts ran as the second round of a two-round ``make eco``
that was not kept (the ECO stage in ``base_eco1``, the closing round in
``base_eco``), with the router under jemalloc (below):

1. Setup was also sized where it lay under 5 ps (one cell), and every
   net with a pin on a cell within 1 um of a changed cell was routed
   again (266 nets). The router stopped in its first iteration on the
   scan enable pin of ``left_col[183]`` (DRT-1231, no access point),
   far from every change. Stopped by hand.
2. Sizing only where setup misses (none on the base); the same 266 nets,
   and the same pin stopped the router. The round fell back to a
   whole-block route, which would move hold again by the 10 ps that the
   round is there to avoid; stopped by hand.
3. Only the small nets beside the new cells (172 nets). The router
   reported the same pin; stopped by hand. So the cause is not the nets that the round takes
   out: among the kept wires the router finds no access point for that
   pin, whose own net was not touched.
4. The round reads the pins that stopped the router from its log (the
   error that reaches the script carries only its id), takes out the
   wires of every net, clock nets aside, with a pin on that pin's cell
   or a cell within 2 um of it (169 nets), and routes again. That
   cleared ``left_col[183]``. The route ran two iterations (1,543 and
   1,199 violations after them, 18 to 19 min each, 36.6 GB peak) and
   stopped in its third on the scan input of
   ``u_seq.u_had_plain.group_sum[1][13]`` (DRT-1231). The round took out
   158 more nets and started the route from the beginning; stopped by
   hand there, since the run could no longer end in time for sign-off.

5. A control run on the same database with no change at all (no
   endpoint mended, nothing placed, no wire taken out; the incremental
   global route opened and closed, then one router iteration, without
   jemalloc): the router reported the same pin of ``left_col[183]``
   without an access point, 3 min 46 s into its first iteration. The
   stop therefore comes from routing this database again with its
   wires kept, not from the round's changes. (A first try of this
   control, with jemalloc and the legalizer run with nothing to place,
   crashed in the legalizer, ``dpl::Grid::markBlocked``.)

Each stop restarts the whole route, and each iteration works the whole
block (about 20 minutes here), so the kept-wire route is as slow as the
whole-block one and less sure to end. Since the control run stops
on the same pin, the next step is to find which kept shapes leave
``left_col[183]``'s scan enable pin without an access point before the
round is tried again; routing the changed nets in a session of their
own with every other net held as special wiring, as the ECO stage's
first record listed (run record "ECO stage"), routes no other net and
so would not stop on that pin. Neither has been tried.

The router's allocator
----------------------

The detailed router grew to 38 to 42 GB at 8 threads in every whole-block
route so far and kept that size to its end, which bars a second large
job beside it on this machine (48 GB). Three short trials on the final
drop's global route of 5392572, the router's first iteration stopped
by a time-out, 8 threads, with the base's ECO stage or sign-off
running beside them:

===========================  ==================  ===============  =============================
allocator                    pin access          10% of iter. 0   memory in the first iteration
===========================  ==================  ===============  =============================
glibc, default               5 min 24 s          1 min 26 s       12.8 GB at 10%
glibc, MALLOC_ARENA_MAX=2    not done in 8 min   --               --
jemalloc 5.3 (LD_PRELOAD)    4 min 22 s          1 min 23 s       12.2 GB at 10%, 22.4 GB at 20%,
                                                                  7.7 GB at 30%
===========================  ==================  ===============  =============================

With jemalloc the full route of the drop then swung between 7.7 and
36.5 GB inside its first iteration (sampled every 20 s), where glibc's
route of the base stayed between 33 and 37.6 GB. The peak is about the
same, but between its batches the router gives the memory back, so a
job beside it would meet only the router's peaks. The attempts of the
closing round ran with jemalloc too (19.6 to 36.6 GB). The flow does not
preload it yet: whether the router gives the same result under both
allocators was not tested, and the base's routed database was made with
glibc's.

Not run
-------

- The final drop's detailed route from its global route of 5392572 ran
  for 31 minutes (with jemalloc) and was stopped by hand to give the
  base's runs the machine; queued behind them three more times, it
  never started again.
  Its routed database, ECO stage and sign-off with the checkout's
  scripts are still to come.
- ``make eco_close`` has not finished on any database, and no sign-off
  has read its result.
- ``flow/eco_close.tcl`` repeats the loading, constraints and net
  listing of ``flow/eco.tcl`` (about 40 lines); they go to a shared file
  when the ECO stage next changes, since any change to it starts the
  ECO stage again (1 h 30 min).
