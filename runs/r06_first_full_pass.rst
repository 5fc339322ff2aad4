First full pass
===============

The RTL of commit b7cf92b went through the whole flow to GDS with the
flow scripts of commit 40738a8 (clock tree balance and scan order, run
record "Clock tree balance and scan order"), and ``signoff run`` then ran
every check in ``func`` and ``shift`` on the routed database and its GDS.
The block is routed clean and fails timing by 71 ps. Nothing of it is
signed off.

Run
---

Synthesis and the floorplan were taken over from a run of commit 798b31a,
whose stamps they matched. Placement, the clock tree and global routing
ran with 4 threads and detailed routing with 8. The times are the flow's
own, from its logs.

====================  ==========  ===========
stage                 time        peak memory
====================  ==========  ===========
synthesis             4 min 54 s  0.9 GB
floorplan             2 min 5 s   1.3 GB
placement             15 min      3.1 GB
clock tree            13 min      2.5 GB
global route          36 min      3.9 GB
detailed route        85 min      38.6 GB
fill, GDS, report     6 min 35 s  4.2 GB
``signoff run``       20 min      12.9 GB
====================  ==========  ===========

``make signoff`` has not yet run in one piece. From the table it takes
about 3 h 10 min with these thread counts, and detailed routing sets the
memory. Two detailed routes side by side do not fit in 48 GB. The first
attempt of this pass (the flow of commit 798b31a) was stopped by the
kernel in its second routing iteration while a second route ran::

   elapsed time = 00:11:04, memory = 38878.53 (MB).
   Command terminated by signal 9

Detailed routing needed seven iterations and ended with no violation::

   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.

Stages
------

Slack is the flow's own figure at each stage (SS setup, FF hold, with the
flow's parasitics), and at the end sign-off's. After the clock tree it is
the repair's last line, since the tree step's report is written before
the repair.

=====================  =========  =========  =========  ========  ===  ==========
stage                  WNS (ps)   TNS (ns)   hold (ps)  overflow  DRC  cell area
=====================  =========  =========  =========  ========  ===  ==========
placement              -3.7       -0.031     --         --        --   14,681 um2
clock tree             -75.8      -2.24      +5.0       --        --   15,342 um2
global route           -100.5     -2.31      +2.7       0         --   15,840 um2
routed, flow report    -71.4      -0.404     -5.0       0         0    15,840 um2
routed, sign-off       -71.4      -0.404     -2.95      0         0    15,682 um2
=====================  =========  =========  =========  ========  ===  ==========

Global routing put 933,322 um of wire on M2 to M7 with no overflow. The
cell areas of the flow include tap cells, and sign-off's does not.

Sign-off
--------

The run with ``--record`` (8 cores, 20 min) ended::

   SIGNOFF OPEN caroni_imd (not signed off): 24 passed; open: rtl, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first run of the same database had ended in FAIL, for the stale
"not routed yet" rows of signoff/pending, for 27 constant result bits and
for the missing runs/signoff.csv. The result bits are zero by design
(bits 15..11 and 127..112 by the specification, bits 79..74 because the
cost fits in 26 bits) and are now listed under ``[[allow]]`` with that
reason. The misses that are left stand in signoff/pending.

============  ========  ==============================================================
check         verdict   figure
============  ========  ==============================================================
bench         pass      12 runs, sweep16_cycles 2139, dt16_cycles 3540
gatesim       pass      24 of 24: every run on both netlists, from three random
                        starts and all ones
coverage      pass      lines 99.7%, branches 99.4%
mutants       pass      28 of 30 over all modules, 18 of 20 in control logic
equiv         pass      6 of 6
rtl           open      263 of 15,172 registers differ, 64 and 60 without partner
structure     pass      27 constant result bits allowed with their reason
crossings     pass      4 of 4
slack         open      setup -71.4 ps (SS, func), 34 endpoints, -0.404 ns;
                        hold -2.95 ps (FF, both modes), 9 endpoints, -0.011 ns
clocks        open      port skew 39 ps at most (limit 45); clock slew 62.1 ps at
                        one pin at TT (limit 60)
electrical    open      slew over 0.32 ns at 108 pins at SS; 10 unbuffered scan
                        outputs
power         pass      105.7 mW at SS on the workload (estimate)
ir            pass      0.81% VDD, 0.88% VSS (estimate)
drc           pass      deck on 94 of 468 windows, no judged marker
lvs           pass      no short, no open of 110,378 nets
routing,      pass
placement,
macros, grid
corners,      pass
parasitics,
sdc,
constrained,
exceptions
============  ========  ==============================================================

The worst setup path is the one of the clock tree record, from
``u_pred.plane_k[3]`` to ``u_pred.plane_row6[0][43]``. The hold misses are
in the lane input shift registers::

   fail setup/func/SS: -0.071363 ns (at least 0), u_pred.plane_k[3]$_DFF_P_/QN to u_pred.plane_row6[0][43]$_DFF_P_/D; 34 of 29840 endpoints miss, by 0.4044 ns in all
   fail hold/func/FF: -0.002954 ns (at least 0), u_pred.bil_shift[0]$_DFFE_PP_/QN to u_pred.g_lane[0].u_lane.in_shift[0]$_SDFF_PN0_/D; 9 of 29840 endpoints miss, by 0.01106 ns in all
   drop/VDD 0.80794 % (at most 3), 5.09 mV at clkbuf_4_11__f_clk_regs (157.302, 85.59)
   drop/VSS 0.87841 % (at most 3), 5.53 mV at clkbuf_leaf_44_u_seq.gclk (157.302, 97.2)

Own checks
----------

``make signoff_checks`` ran the sign-off command and the own checks in
27 min (11.1 GB at most). Two own checks failed on the routed database
for reasons of their own, and both scripts were mended:

- The floorplan check counted fill and decap cells, and read 94.4%
  utilization and 250,579 cells. It now leaves out every cell with supply
  pins only. On the same database it reads 46.8% (15,682 of 33,517 um2),
  110,237 cells (open, listed), 8.1% SLVT, and every macro, keep-out, pin
  and chain line passes.
- The scan shift simulation wrote fill and decap cells into its netlist,
  which have no model, and stopped before simulating. Its netlist now
  leaves them out, and the run then passed::

     SCAN SHIFT PASS (16 chains, 14601 flops, 977 cycles)

The four-state reset run passed (``XPROP PASS 3 results, 3020 cycles``),
the model's 36 tests passed, and ``make views`` wrote every view from the
routed database.

What failed or went unchecked
-----------------------------

- Setup by 71.4 ps and hold by 3.0 ps. The setup miss needs the tree
  work of the clock tree record. The hold misses and the slews are small
  enough for an ECO stage on the routed database, which has not been
  written.
- The scan outputs of 10 chains share the last flop's net with its
  functional loads. The stitching script buffers a scan output only when
  that net already drives a port, and must buffer every one.
- The ``rtl`` check matches registers by name and does not follow the
  equal registers that synthesis merged (``u_seq.orig_block``,
  ``u_pred.u_ipf.edge_term``). The equivalence check passed.
- Two mutants of the all-module draw survived, and a search for a
  better test showed that no port stimulus can catch either. Each was
  applied by hand to a copy of the RTL with the assertions off, and every
  bench run (and ``+test=mixed`` with seeds 3 to 10) gave the same port
  trace as the real design in every cycle.

  - ``!hold`` stuck at 1 in ``imd_seq_walk`` (``u_seq.u_dt.req_valid``)
    repeats the first half of block 0 while the walker waits after a
    context load (514 cycles in ``+test=dt``). The real first half always
    follows in the go cycle and its second half in the next, so the
    repeats are overwritten before the Hadamard engine gives a result. In
    RTL simulation the assertion ``request without a context`` in
    ``imd_pred`` fails on it in every run, but the mutant check runs the
    netlist without assertions.
  - ``angle2 < 0`` stuck at 1 in ``imd_pred`` (``u_pred.use_side3``) is a
    redundant term: ``reach`` is negative only for a negative angle. All
    128 mode codes, every u and v and every row and column were
    enumerated, and the mutant never changes the term's value. The term is
    redundant logic, listed here as a weakness of the RTL.

  The two control survivors of the earlier runs stand as argued before.
- The DRC deck ran on 94 of 468 windows, as the command draws them, and
  the SRAMs are black boxes in DRC and LVS. ASAP7 has no LVS deck, so LVS
  traced metal to the cell pins without device extraction.
- ``make signoff`` has not run in one piece from a clean checkout.
