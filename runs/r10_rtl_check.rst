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
