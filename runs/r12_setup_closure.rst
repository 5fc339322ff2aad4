Setup closure: plane rows, placement margin and the gate tree
=============================================================

The first full pass (commit 40738a8) missed setup at SS by 71.4 ps on 34
endpoints. The worst path ran from ``u_pred.plane_k[3]`` in the branch of
``u_gate_ctx`` to ``u_pred.plane_row6[0][43]`` in the branch of
``u_gate_pipe``::

   u_pred.plane_k[3]$_DFF_P_/CLK    0.4598   (launch, late)
   u_pred.plane_row6[0][43]/D       1.3228   data arrival, 27 cells
   u_pred.plane_row6[0][43]/CLK     1.2871   (capture, early)
   clock reconvergence pessimism    0.0153
                                   -0.0714   slack (VIOLATED)

Two causes add up here. The data path was the deepest of the design, and
the tree launched 82 ps later than it captured (40 ps of skew at SS and
42 ps of derate on branches that share only the clock port and the root
buffer).

RTL
---

We listed every endpoint under 45 ps at ideal clocks on the placed
database of 40738a8 (OpenSTA, SS libraries, ``flow/func.sdc``, placement
parasitics). There were 1,343 endpoints in 80 register groups, 28 of them
negative, the worst at -3.7 ps (``plane_row6``). The placement repair had
run with a setup margin of 0, so nearly every path sat just above zero,
and the list alone did not separate deep logic from paths that the repair
had simply left there.

- The odd plane row took a 4:2 compressor and a 3:2 level ahead of its
  carry chain. It now adds a ``plane_kc`` (``plane_k + plane_c``) that
  the context stage forms in the same cycle as ``plane_k`` (commit
  08cf8b5). No latency or interface changed, and every bench run passed.
- The placement repair now aims at 45 ps (``PLACE_SETUP_MARGIN``). On the
  new netlist, placed alone with that margin, 35 endpoints stayed under
  45 ps at ideal clocks and the worst was at +40.6 ps, with 108 buffers
  and 275 resized cells. No other register group needed an RTL change.

Tried and not kept:

- ABC delay target. The record of the tree balance said that a target of
  700 ps gave the same netlist. That run had reused the stale
  ``clock_period.txt`` of the earlier synthesis, so the target never
  reached ABC. In a fresh folder a target of 650 ps gave the same
  100,932 cells and 20,682 um2 as 909 ps, because the mappers of the
  speed script are area oriented and the target only steers buffering
  and sizing. The deep paths (a 26-bit compare as a chain of 18 ``MAJx2``
  cells, for example) come from that mapping.
- ``ABC_AREA = 1`` maps for delay: 114,008 cells (+13%) and +3.5% of
  area at synthesis. It was left out, because the placement margin met
  the same paths without it and the placed count would have left the
  110,000 +-10% band.

Clock tree
----------

The tree builder hangs the 61 clock gates on a tree of their own and
balances it against the ungated registers with delay chains. On the
placed database of 40738a8 its gate branches arrived 477 to 556 ps at SS
and 245 to 288 ps at FF (mean arrival of each branch's registers). A
gate of 3,514 registers had five levels below it and one of 445 had
three, padded with four delay buffers above.

We tried on that database, with the tree alone (about 3 minutes each):

=================================================  ===================  =============
tree                                               SS branches          FF branches
=================================================  ===================  =============
stock (40738a8)                                    477 to 556           245 to 288
``-balance_levels``                                477 to 556           245 to 288
``-no_insertion_delay``                            329 to 578           174 to 303
gates cloned at 64 registers                       437 to 524           227 to 267
gates cloned at 160 registers                      398 to 477           202 to 243
cloned at 160, macro clusters of 10 within 40 um   386 to 504           190 to 257
cloned at 160, macro clusters of 1                 crashed (signal 11)
cloned at 160, early branches held back            465 to 491           233 to 251
=================================================  ===================  =============

Cloning made every gate's own tree one or two levels deep (98 to 130 ps
at SS), but the tree above the gates still spread their clock inputs
over 268 to 360 ps. The last row holds each early branch back with
``BUFx2_ASAP7_75t_L`` at its gate's clock input (22 ps at SS), towards
the latest branch before balancing. A first version chased the latest
branch after each round and pushed it from 477 to 524 ps, so the target
is now fixed. Before timing repair that tree was worse than the stock one
(WNS -198.7 against -209.6 ps, TNS -56.4 against -36.5 ns, mostly gate
enables to the new clones), but after the repair of the tree stage it left
22 failing endpoints and TNS -0.71 ns against 271 and -1.11 ns, and met
hold at +5 ps with 3,396 buffers against 4,920.

The plan's clock tree budget now states the insertion delay and the skew
between branch means for SS and FF, and ``scripts/clock_tree/report.tcl``
measures them one corner at a time.

Full run of 7a3caf0
-------------------

===========================  ==========  ============  ===========================
stage                        40738a8     7a3caf0       note
===========================  ==========  ============  ===========================
placed, WNS at ideal clocks  -3.7 ps     +18.3 ps      flow report after repair
placed cells                 101,705     102,438
tree, SS branches            (79 ps)     462.8-485.9   mean 473.0 ps
tree, FF branches            (44 ps)     227.9-247.1   mean 239.1 ps
tree repair, WNS / TNS       -75.8 ps    -15.0 ps      SS, flow estimate
                             -2.24 ns    -0.05 ns      4 endpoints against 271
tree hold buffers            4,920       2,734         hold +5.0 ps
global route WNS / TNS       -100.5 ps   -36.7 ps      11 endpoints
                             -2.31 ns    -0.34 ns
global route hold            +2.7 ps     +1.2 ps       overflow 0 in both
routed, sign-off SS setup    -71.4 ps    -18.9 ps      11 endpoints against 34
                             -0.404 ns   -0.069 ns
routed, sign-off FF hold     -2.95 ps    -2.7 ps       6 endpoints; -3.1 ps at SS
routed, slew pins at SS      108         42            worst 0.346 ns
routed placed cells          110,237     109,302       utilization 47.2%
===========================  ==========  ============  ===========================

The detailed route of 7a3caf0 ended with no violation after 7 iterations
(about 75 minutes at 8 threads, 36.7 GB). The routed rows are from the
sign-off run of that database (``signoff run --record``, func and shift,
extracted parasitics), with the RTL change of 6f6608a in the checkout
(run record "RTL check", constant bits of two registers).

Worst setup path of the routed database (func, SS)::

   clkbuf_0_clk/Y                                0.1195
   gate_delay_60/Y, gate_delay_61/Y              0.3302
   u_pred.u_gate_pipe.u_icg/GCLK                 0.3663
   u_pred.u_main_window.lower[640]/CLK           0.4498   launch, late
   u_pred.ipf_main5[30]/D                        1.2597   data arrival
   clkbuf_0_clk/Y                                1.0114
   gate_delay_197/Y                              1.1860
   u_pred.u_gate_pipe.u_icg_clone8/GCLK          1.2133
   u_pred.ipf_main5[30]/CLK                      1.2793   capture, early
   clock reconvergence pessimism                 0.0170
                                                -0.0189   slack (VIOLATED)

Worst hold path (func, FF)::

   u_seq.u_dt.g_slot[2].u_slot_gate.u_icg/GCLK   0.1817
   u_seq.u_dt.line_build[118]/CLK                0.2229   launch, early
   top_arr[1194]/SI                              0.2667   data arrival
   u_refb.u_gate_top.u_icg_clone2/GCLK           0.2140
   top_arr[1194]/CLK                             0.2709   capture, late
                                                -0.0027   slack (VIOLATED)

The tree still launches the worst setup path 80 ps after it captures
(derates included). Branch means are balanced, but a branch's registers
spread around its mean, and on the routed database the branch means
themselves spread 31.9 ps at SS and 23.7 ps at FF, over the budget of 30
and 20 ps (``make clock_tree`` on 6_final.odb). The balance steps on
placement estimates, and the routed clock wires move the branches by 5
to 9 ps. Next steps for the tree: balance on the global-route estimates
again after the route, and move registers at a branch's edges onto the
neighboring clone. The hold misses are scan hops between branches.

Not run: the ECO stage (run record "ECO stage") on this database, so the
last 11 setup, 7 hold and 42 slew misses stand.
