ECO closure: useful skew and a whole reroute
============================================

The routed base of 7a3caf0 ended sign-off with setup 18.9 ps short at SS
on 11 endpoints, hold 2.7 ps short at FF, and 42 slew pins over 0.32 ns
(run record "Setup closure"). The ECO stage of the record "ECO stage"
repaired hold and slew, but its detailed route kept every other wire,
took as long as a whole route and stopped on a pin without access point
(DRT-1231). This record is the second form of the stage, flow/eco.tcl
of commit e984353, run on the same database.

Cause of the setup miss
-----------------------

The worst path launched in the branch of ``u_gate_pipe`` behind two
balance buffers and captured early in clone 8 of the same gate::

   gate_delay_60/Y (BUFx2)                        0.3067
   gate_delay_61/Y (BUFx2)                        0.3302
   u_pred.u_gate_pipe.u_icg/GCLK                  0.3663
   u_pred.u_main_window.lower[640]/CLK            0.4498   (launch)
   ...                                                      data path
   u_pred.ipf_main5[30]/D                                  (capture in clone 8)

The tree balances the mean arrival of each gate branch, so a register at
the early end of a branch and one at the late end of another keep tens
of picoseconds of skew, and the 5% derates charge the uncommon part of
both branches again. The data paths themselves leave room at ideal
clocks (placement margin 45 ps).

The stage
---------

On sign-off's own SPEF of the routed database (SS and FF, both read
before ``flow/func.sdc``) the stage now:

1. Useful skew. For every register endpoint under a 10 ps setup margin
   at SS, a ``BUFx2_ASAP7_75t_L`` goes in front of the register's clock
   pin (``insert_buffer -load_pins``), when the paths that the register
   launches keep 25 ps above the margin and the shortest path into its
   ``D`` pin keeps 12.5 ps above the 6 ps hold margin. Up to three rounds.
   Paths into the scan input are left to the hold repair. The endpoints
   and slacks are taken before the netlist changes, because
   ``find_timing_paths`` objects are freed by the first insertion (the
   first try crashed with signal 11 on the second endpoint).
2. Slew and capacitance with ``repair_design`` at 10% margins.
3. Hold at a 6 ps margin, then setup by sizing and threshold swaps only
   at a 10 ps margin, then hold again.
4. Legalization with every unchanged cell locked.
5. The incremental global route makes routes for the changed nets and
   keeps the others. Every signal and clock wire is then taken out, and
   ``detailed_route`` routes the whole block along those routes, as the
   flow's own route does. Pin access is then computed with no wire in
   place, which is what DRT-1231 lacked.
6. Fill, ``global_connect``, ``6_1_fill.odb``, then OpenROAD's own
   extraction for the figures after. ``make eco`` then runs the flow's
   final report and GDS merge on that database.

Figures
-------

Lines of the stage (``ECO ...`` and ``FLW-096x``), 8 threads::

   ECO before: setup/slow -18.89 ps, hold/slow -2.92 ps, slew/slow 42, setup/fast 154.58 ps, hold/fast -2.71 ps, slew/fast 21, setup endpoints 11, hold endpoints 7, cells 114748
   ECO useful skew (86 buffers, estimate): setup/slow -3.16 ps, ... setup endpoints 2, hold endpoints 8
   ECO slew repaired (estimate): ... slew/slow 0, ... slew/fast 0
   ECO hold repaired (estimate): ... hold/fast 6.03 ps, ... hold endpoints 0, cells 115187
   ECO setup repaired (estimate): setup/slow 10.04 ps, hold/slow 14.83 ps, slew/slow 0, setup/fast 158.37 ps, hold/fast 6.03 ps, slew/fast 0, setup endpoints 0, hold endpoints 0, cells 115187
   [INFO FLW-0962] 439 cells added (0 delay cells), 8 resized, 0 moved
   [INFO FLW-0963] 840 nets changed, 131 of them clock nets
   [INFO FLW-0967] wires of 108678 nets taken out
   ECO after (extracted): setup/slow 3.58 ps, hold/slow 14.84 ps, slew/slow 0, setup/fast 155.95 ps, hold/fast 3.16 ps, slew/fast 0, setup endpoints 0, hold endpoints 0, cells 115187

The 86 skew buffers delay their registers by 18.6 to 22.9 ps each at SS;
``u_pred.ipf_main5[30]`` got two. Eight endpoints had no room and were
left to the sizing step: ``u_nbr.in_addr[1,3,4,5]``, whose launched
paths keep only 17 to 23 ps, and ``u_seq.u_rank.rate_ahead[3,4,6]`` and
``u_seq.u_rank.best_cost[75]``, whose data pins keep 4 to 10 ps of hold.
The slew step added 20 buffers in 12 nets, the hold step 333 buffers,
and the setup step resized 9 cells (8 threshold swaps).

Sign-off on the ECO database (``signoff run -j 4 --only
slack,electrical``, build folder outside the project), against the
estimates:

====================  ===========  ============  ============  ==========
figure                routed       ECO estimate  ECO,          sign-off
                      (7a3caf0)    before route  extracted     (ECO db)
====================  ===========  ============  ============  ==========
setup WNS, SS func    -18.9 ps     +10.0 ps      +3.6 ps       +3.6 ps
hold WNS, FF func     -2.7 ps      +6.0 ps       +3.2 ps       +3.2 ps
hold WNS, SS func     -3.1 ps      +14.8 ps      +14.8 ps      +14.8 ps
slew pins over, SS    42           0             0             0
slack, electrical     open         --            --            pass
====================  ===========  ============  ============  ==========

The reroute took 6.4 ps of the setup margin and 2.8 ps of the hold
margin. Shift mode met setup and hold at every corner (+14.8 and +3.2 ps
of hold at SS and FF). The stage's own extraction gave the same worst
slacks as sign-off's to 0.01 ps.

Own checks on the ECO database: floorplan and scan targets pass
(utilization 47.3%, 109,741 cells, SLVT 9.0%, signals on M2 to M7),
and the scan shift simulation passes (16 chains, 14,621 flops). The clock
tree check fails as on the routed database before: branch means 426.0 to
458.5 ps at SS (32.5 ps against 30) and 211.2 to 234.7 ps at FF (23.5
against 20); insertion 440.1 and 224.8 ps pass. Before the stage the
spread was 31.9 and 23.7 ps.

Time and memory
---------------

==============================  ============  ===========
step                            time          peak memory
==============================  ============  ===========
detailed route                  1 h 53 min    40.1 GB
its pin access                  4 min 56 s    5.6 GB
the rest of eco.tcl             about 12 min  under 6 GB
whole stage (eco.tcl)           2 h 5 min     40.1 GB
final report and GDS merge      about 10 min  4.2 GB
==============================  ============  ===========

The routing ran beside a placement and global route of the base and of
the final drop on the same 15 cores, so its time is longer than the
flow's 95 minutes for the same work. The router left 36,531 violations
after the first iteration and none after the seventh.

Tried and not kept
------------------

- ``MALLOC_ARENA_MAX=2``, to see whether the router's growth to 38 GB is
  the allocator's per-thread arenas. Pin access then ran about 8 times
  slower (10,000 groups in about 4 minutes against 66,546 in about 3 for
  the flow), with 11 to 26% of the machine's CPU time in the kernel, and the
  run was stopped before the router started, so its effect on memory is
  not known. Without it the stage ran as in the table.

Faults on the way
-----------------

- ``flow/eco.tcl`` was edited in the checkout while the run was going.
  The run read the file as it went: after its last line it stopped with
  ``invalid command name "ner"``. The database, the SPEF and every figure
  above had been written by then, and the final report and GDS were made
  from that database. Runs now use the committed file and the checkout
  is not edited under them.

Not run
-------

- This run started from sign-off parasitics that the record run of the
  same database had written, with the same command that ``make eco``
  runs; ``make eco`` did not run in one piece.
- The ``rtl`` check fails on the ECO database, as on every routed
  netlist so far (run record "RTL comparison misses").
- Whether the whole stage repeats exactly is not known. The repairs gave
  the same figure lines in all three starts (one at 4 threads that
  stopped before routing, two at 8).
- The views were not written from the ECO database.

The stage of 1a46ec4 on the base of 3211bf8
-------------------------------------------

``make eco`` ran in one piece in a worktree of 1a46ec4 (8 threads, 1 h
52 min, detailed route 1 h 41 min at 40.8 GB peak, router 30,007
violations after its first iteration and 0 after its seventh), on the
routed base of 3211bf8, whose flow files equal those of the checkout.
Its figure lines, with some fields left out::

   ECO before: setup/slow -32.77 ps, hold/fast -5.60 ps, setup endpoints 33, hold endpoints 15
   [INFO FLW-0971] 139 gate branches, spread of their means 38.1 ps at SS and 20.6 ps at FF
   [INFO FLW-0973] 37 balance buffers, spread 23.7 ps at SS and 15.9 ps at FF (estimate)
   ECO useful skew (117 buffers, estimate): setup/slow -10.89 ps, hold/fast -12.05 ps
   ECO setup repaired (estimate): setup/slow 10.01 ps, hold/fast 6.00 ps, slew/fast 0
   ECO after (extracted): setup/slow -7.56 ps, hold/fast 3.80 ps, slew/fast 14, setup endpoints 3

``signoff run --record`` on the result (checkout of f3de4c8, 30 min)
gave SIGNOFF FAIL on slack, electrical and clocks, with rtl open; the
three are now rows of signoff/pending:

===============================  ==================  ==================
figure                           ECO of e984353      ECO of 1a46ec4
                                 on 7a3caf0          on 3211bf8
===============================  ==================  ==================
setup at SS                      +3.6 ps             -7.6 ps (3)
hold at FF                       +3.2 ps             +3.8 ps
slew pins over, FF               0                   14 (0.336 ns)
clock pin slew at TT             36.0 ps             99.1 ps (64 pins)
port skew at SS                  33.9 ps             46.5 ps
branch spread SS / FF (own)      32.5 / 23.5 ps      24.7 / 16.2 ps
insertion SS / FF (own)          440.1 / 224.8 ps    453.3 / 232.3 ps
placed cells                     109,741             109,919
===============================  ==================  ==================

The branch balance meets the skew budgets after routing, as its dry run
had estimated. The three setup misses all start at
``u_refb.left_group[1]`` and end at ``left_arr`` bits; the stage left
them at +10 ps, and the whole reroute took 17.6 ps from them. The slew
misses appeared in the same way: the stage saw none at either corner
before its reroute.

Most of the clock pin slew misses have a cause in the tree, not in the
stage. Of the 80 clock pins with the highest slew at SS, 61 hang on six
leaf buffers of ``u_seq.u_dt.u_gate.u_icg_clone14``. In the tree
database (``4_cts.odb``) these buffers stand 36 to 102 um from the
centre of their registers (``clkbuf_3_7_0`` at x = 150 um, its 17
registers at 190 to 222 um), and the leaf wires run on M2 to M4: the
one to ``u_seq.dt_cost[25]`` has 36 um of M2 and 26.8 ps of wire delay,
and 91.1 ps of slew at its pin at SS. Ten more pins hang on leaves of
``u_cmd.desc_clk`` and ``u_cmd.split_clk``, one of them 56 um from its
registers. The stage of e984353 on 7a3caf0 had a tree of another
placement, and its clock pins passed. We have not found why the tree
builder placed those leaves so far from their sinks.

Not run: a second stage on this database, a clean-checkout ``make
signoff``, and any change to the tree for the far leaves.

Margins for the next stage
--------------------------

The reroute took up to 17.6 ps of setup and moved pins that the repair
had left under 90% of the slew limit to 5% over it. The stage now aims
20 ps above zero for setup and repairs slew and capacitance with a 20%
margin. A run of the changed stage on the same routed base of 3211bf8,
stopped before routing (4 threads, estimates)::

   ECO useful skew (288 buffers, estimate): setup/slow -10.89 ps, hold/fast -13.09 ps
   ECO setup repaired (estimate): setup/slow 20.14 ps, hold/slow 11.80 ps, hold/fast 6.00 ps, slew/fast 0
   [INFO FLW-0962] 861 cells added (0 delay cells), 80 resized, 0 moved

against 117 skew buffers, +10.01 ps and 647 cells with the old margins.
It has not been routed.
