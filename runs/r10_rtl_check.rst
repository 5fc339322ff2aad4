RTL comparison misses
=====================

The first full pass (commit 40738a8) left sign-off's ``rtl`` check open,
while ``equiv`` (final netlist against the synthesized netlist) passed::

  fail registers: 263 of 15172 registers' next states differ from the RTL:
    u_pred.u_ipf.edge_term[1][0], u_pred.u_ipf.edge_term[1][10], ... and 258 more
  note: 64 registers of the RTL have no partner: u_seq.orig_block[59], ...
  note: 60 registers of the final netlist have no partner: u_pred.u_ipf.edge_term[0][21], ...

The pending reason given so far, that synthesis merged equal registers,
does not hold. The check pairs merged registers, and the misses have two
other causes. We ran the check on the synthesized netlist (``1_synth.odb``
as the database, no layout) for every figure below. On the 40738a8 netlist
it gave the same 263 failing points as the routed run, so the layout plays
no part in them.

Register arrays renamed by synthesis
------------------------------------

The front end reads each unpacked array (``edge_term``, ``main_weight``
and ``side_weight`` in ``imd_ipf``, ``row_first`` and ``row_second`` in
``imd_had``) as a memory. In the coarse step of ``synth``, memory_share
joins the words written side by side into wide words, and memory_map then
names each wide word after its first one. The netlist's
``edge_term[1]`` is 72 bits wide and holds elements 4 to 7, while the RTL
reading of the check keeps eight words of 18 bits. The check therefore
paired ``edge_term[1][0]`` of the RTL with bit 0 of element 4, which
differs, and found no partner for ``edge_term[0][18]`` and above. The
coefficients of column 1 and ``out_ipf[19:10]`` failed behind them.

Synthesizing ``imd_ipf`` and ``imd_had`` alone with the steps of
flow/synth.tcl shows the wide words (``edge_term[0]`` 56 flops,
``edge_term[1]`` 50, ``row_first[0]`` and ``row_first[1]`` 52 each). With
``proc``, ``memory_collect`` and ``memory_map`` ahead of the coarse step
every word keeps its own name (``edge_term[0]`` to ``edge_term[7]``,
``row_first[0]`` to ``row_first[7]`` of 13 flops).

Fix: flow/synth.tcl maps the arrays to flops in that way before the coarse
step. The check then found a partner for every netlist register, and 198
of the 263 failing points were gone.

Constant bits carried through two stages
----------------------------------------

The remaining points are the index copies of the main and filter windows
(``u_pred.u_main_window.low_index``, ``g_upper[*].select`` and
``u_pred.u_ipf_window.low_index[0]``). They read ``main_add2`` and
``ipf_sum2`` of ``imd_pred``, whose bits ``main_add2[1]`` and
``ipf_sum2[0]`` have no partner. Positions and offsets are multiples of
four (``req_u = {bx, 2'b00}`` in imd_seq_walk.sv, ``ctx_off =
{part_off[3:0], 2'b00}`` in imd_dt.sv) and ``v`` is even, so ``u1[1:0]``,
``v1[0]`` and the low bits of ``top_off`` and ``left_off`` always hold 0.
Then ``main_add2[1]`` is always 1 and ``ipf_sum2[0]`` always 1. Synthesis
removes the first stage as constant and folds the second one. The check
compares one clock from matching start states, where the RTL's
``main_add2[1]`` can still be 0, so every index register behind it
differs. This is in the RTL, which is frozen. The lines and their fix,
for the next RTL change (rtl/imd_pred.sv, stage 2)::

  -    main_add2 <= 8'(u1) + 8'(main_off) + 8'd6;
  +    main_add2 <= {6'(u1[5:2]) + 6'(main_off[5:2]) + 6'd1, 2'b10};
  -    ipf_sum2 <= 8'(v1) + 8'(side_off) + 8'd1;
  +    ipf_sum2 <= {7'(v1[5:1]) + 7'(side_off[5:1]), 1'b1};

The constant bits then come straight from their own inputs, which the check
pairs as constants. The values are the same in every reachable state.

With the array fix alone, the check also lost the partners of
``shift6[1]`` in lanes 1 to 7 (merged into lane 0's copy) and failed the
112 ``shifted7`` bits behind them. The fan-in and fan-out of these flops
are the same in the 40738a8 netlist, where they were paired. With the RTL
change above as well, they were paired again and the check passed. We did
not find why the pairing of these merged copies depends on the other
registers.

Results
-------

All runs are ``signoff run -j 2 --only rtl`` on the synthesized netlist of
the RTL named.

=========================  ===========  ===========  ===========  =======  =======
synthesis, RTL             differ       undecided    no partner   result   flops
                                                     RTL / netl.
=========================  ===========  ===========  ===========  =======  =======
40738a8, frozen            263          252          64 / 60      fail     14,601
0961e9c, frozen            177          375          71 / 0       fail     14,603
0961e9c, with RTL change   0            170          62 / 0       pass     14,603
=========================  ===========  ===========  ===========  =======  =======

In the passing run 14,981 of 15,151 registers were proved, and the other
170 points (``group_sum`` of both Hadamard engines, ``u_seq.u_dt.x`` and
``y``) rest on the check's 64 random runs of 20,000 cycles with no
difference. The 62 RTL registers left without a partner are dead or
constant in the RTL and feed no failing point. The words 0, 1, 4 and 5 of
``u_seq.orig_block`` (bits 19:0 and 59:40) are never selected, because
``orig_now`` reads ``orig_block`` only in the second half. Bits 0 to 2 of
``rows6`` in each lane are removed by synthesis as constant or unread.
Both could go with the next RTL change.

Synthesis area with the array fix is 20,716.0 um2 against 20,546.4 um2
(+0.8%), with 14,603 flops against 14,601 (frozen RTL, both from the
synthesis statistics).

Not run
-------

- No layout was built with the fix, and ``rtl`` was not run on a final
  netlist with scan flops. The next full pass gives that figure.
- The frozen RTL still fails the 177 points above until the RTL change
  is made. Only the RTL copy outside the repository was checked with it,
  and no bench, equivalence or timing run covers that copy.
- ``equiv``, ``bench`` and timing were not run on the new netlist.

Synthesized against routed netlists
-----------------------------------

The routed database of 7a3caf0 was synthesized before the RTL change of
6f6608a. Sign-off ran against the checkout with the change, and failed
114 of 15,161 registers: the ``shifted7`` bits of every lane behind the
merged copies of ``shift6[1]``.

``signoff run -j 2 --only rtl`` on the synthesized netlist of 3211bf8
(base RTL with 6f6608a, flow/synth.tcl with the array fix, 1_synth.odb as
the database, no scan flops) passed, in 334 s. On the routed database of
the same commit (scan flops, placement and routing repairs) it failed
again, in 416 s, with the same 114 registers and 77 RTL registers
without partner as on 7a3caf0:

=========================  ===========  ===========  =======  ==========
netlist of 3211bf8         differ       undecided    result   registers
=========================  ===========  ===========  =======  ==========
synthesized, 1_synth.odb   0            170          pass     15,170
routed, 6_final.odb        114          --           fail     15,161
=========================  ===========  ===========  =======  ==========

Registers is the check's own count of RTL registers compared; it counts
other than the flop figures of the synthesis statistics above. In the
synthesized run the 170 undecided points rest on the check's 64 random
runs of 20,000 cycles (the ``group_sum`` registers of the filtered
Hadamard engine and the ``u_dt`` coordinates, as before).

So the RTL change of 6f6608a is not what decides the pairing of the lane
copies; the misses come in between synthesis and the routed database
(scan swap, placement and timing repairs), and we have not found the
step. Both runs compared with ``scan_en = 0`` and left the 16 scan
outputs out.

Scan flip-flops and the pairing of merged registers
---------------------------------------------------

To find the step, we ran ``signoff run -j 2 --only rtl`` on the saved
databases of each flow stage of 3211bf8, in a configuration that names
that database and no GDS:

=============================  ===========================  =======  ======
database of 3211bf8            netlist change               differ   result
=============================  ===========================  =======  ======
``1_synth.odb``                synthesis                    0        pass
``2_1_floorplan.odb``          scan flip-flops, no chains   14,616   fail
``3_1_place_gp_skip_io.odb``   same                         14,616   fail
``3_3_place_gp.odb``           chains stitched              114      fail
``3_4_place_resized.odb``      slew and load repair         114      fail
``3_place.odb``                setup repair                 114      fail
``4_1_cts.odb``                gate clones, clock tree      114      fail
``6_final.odb``                routed                       114      fail
=============================  ===========================  =======  ======

The 14,616 misses of the two floorplan databases come from the scan
flip-flops whose SE and SI pins are not yet connected; they are no
finding. The 114 misses start at ``3_3_place_gp.odb``. Against the
synthesized netlist, that database has only the scan flip-flops (each
DFFHQN made again as its SDFH twin by ``flow/scan_swap.tcl``, with the
same CLK, D and QN nets), the chains (SI from the previous flip-flop's
QN, SE from ``scan_en``) and the floorplan's sizing and pin swaps. Its
set of flip-flop names equals the synthesized netlist's.

We then wrote copies in which every SDFH is replaced again by its plain
twin with the same CLK, D and QN nets (``scripts/rtl_unscanned/unscan.tcl``),
so that the copy is the functional netlist that the scan flip-flops give
with ``scan_en`` low, which is how the check compares them:

=======================================  =======  ==========  ======
database                                 differ   undecided   result
=======================================  =======  ==========  ======
``3_3_place_gp.odb`` of 3211bf8          114      411         fail
same, scan flip-flops replaced           0        170         pass
same, SE of every SDFH also held at 0    114      --          fail
ECO database of 7a3caf0 (``base_eco``)   114      --          fail
same, scan flip-flops replaced           0        173         pass
=======================================  =======  ==========  ======

The third row adds ``"SDFHx1_ASAP7_75t_L/SE" = 0`` to the ``hold`` of
``[[inserted]]`` (the only scan flip-flop in the netlist); it fails in the
same way. So the check's result depends on scan flip-flops that its own
hold puts in functional mode: with them, the RTL copies of
``shift6[1]`` in lanes 1 to 7 and ``rows6[21]`` in every lane lose their
partner (the flops that synthesis merged them into), and the
``shifted7`` registers behind them differ; without them, every point is
proved or rests on the random runs, as for the synthesized netlist. The
sign-off command's documentation says that merged registers are paired
and that scan is compared in functional mode, so we take this as a fault
of the command. It stays open in signoff/pending as a ``tool:`` row.

Stand-in
--------

``make rtl_unscanned`` (part of ``make signoff``) runs
``scripts/rtl_unscanned/unscan.tcl`` on the signed-off database and
sign-off's ``rtl`` check on the copy that it writes. Before writing, the
script traces every scan flip-flop's SE pin back through buffers, delay
cells and inverter pairs, and fails unless each one reaches the
``scan_en`` port; it fails too on a flip-flop that is neither a scan
flip-flop nor a clock gate. The copy then differs from the signed-off
netlist only in flip-flops whose scan input the enable deselects. The
script was seen to fail on a bad input
(``tests/cases/rtl_unscanned/bad_scan_enable.tcl`` moves one SE pin to
the flip-flop's own output: FLW-0942, exit 1, no copy written). What
the stand-in does not cover: the scan path itself (SI and SE), which the
scan shift simulation tests. The equality of the two cells with SE low
rests on their Liberty functions as read: ``next_state`` of
``SDFHx1_ASAP7_75t_L`` is ``(!D * !SE) + (!D * !SI) + (SE * !SI)``, which is
``!D`` with SE low, and that of ``DFFHQNx1_ASAP7_75t_L`` is ``!D``; both
drive QN from ``IQN`` on the rising edge of CLK (slow LVT library).
