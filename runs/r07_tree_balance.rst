Clock tree balance and scan order
=================================

The first full pass (run record "First full pass") built its tree with
the flow scripts of commit 798b31a on the RTL of commit b7cf92b. Hold
repair after the tree then put in 18,063 buffers and still missed by
65 ps. This record gives the cause and the fix of commit 40738a8, judged
on the tree and at global route of a second run on the same synthesis and
floorplan (4 threads).

Cause
-----

The tree builder treats the 62 clock gates as macro sinks. They get a
tree of their own, and the 1,946 ungated registers (port registers, reset
tree, credit logic) hang on a second tree that a chain of seven delay
buffers holds back to match the gated branches::

   [INFO CTS-0011]  Clock net "clk" for macros has 62 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1946 sinks.

The chain overshoots. Mean clock arrival by branch on the tree database,
with placement parasitics:

======================  ======  ==========  ==========
branch                  flops   SS (ps)     FF (ps)
======================  ======  ==========  ==========
ungated registers       1,946   541         325
``u_pred`` pipeline     3,514   493         298
``u_refb`` top array    1,280   497         299
``u_seq`` search        1,165   496         289
======================  ======  ==========  ==========

Every path from a gated to an ungated register therefore lost about
30 ps of hold. The scan chains made it worse. They were stitched by
location only, so thousands of hops crossed from one branch to another,
and a hop from QN to the next SI has only about 16 ps of hold slack at FF
with no skew (30 ps clock to QN, 6 ps hold time, 8 ps uncertainty). The
15 ps hold margin of the flow left 1 ps of that. The buffers that hold
repair put in, counted by the pin that they feed:

======  =======
pin     buffers
======  =======
SI      10,879
A       2,694
D       1,111
B       680
other   2,699
======  =======

Fix
---

- After the tree is built, the clock step measures the mean arrival of
  the ungated and the gated registers and takes delay buffers out of the
  chain above the register tree while the difference is more than half a
  buffer's delay.
- The scan chains are stitched gate by gate inside each half stripe, so
  that a hop crosses to another branch only where a gate's flops end.
- The hold margin of the flow is 5 ps instead of 15.

The tree step of the second run::

   [INFO FLW-0923] ungated registers arrive 29.9 ps after the gated ones, 7 delay buffers above them
   [INFO FLW-0924] delaybuf_46_clk (25.9 ps) taken out, the difference is 5.2 ps

Figures
-------

Both runs start from the same synthesis and floorplan. Slack is from the
flow's repair at SS (setup) and FF (hold), with placement parasitics after
the tree and global-route parasitics after global routing.

=================================  ==================  ==================
after the tree                     798b31a             40738a8
=================================  ==================  ==================
hold endpoints before repair       8,724               2,057
hold WNS before repair             -138.5 ps           -104.4 ps
hold TNS before repair             -116.4 ns           -39.6 ns
hold buffers                       18,063              4,920
hold WNS after repair              -64.8 ps            +5.0 ps (margin)
area added by hold repair          5.7%                1.6%
setup WNS after repair             -73.4 ps            -75.8 ps
=================================  ==================  ==================

What is not fixed
-----------------

Setup after the tree is no better. The worst path runs from the plane
parameters in the ``u_pred`` context branch to the plane rows in the
pipeline branch. Its data path takes 858 ps in 27 cells, which leaves
about nothing at zero skew, and the launch branch arrives 94 ps after the
capture branch once the 5% derates are counted::

   Startpoint: u_pred.plane_k[3]$_DFF_P_
   Endpoint: u_pred.plane_row6[0][43]$_DFF_P_
        2.8   45.8   42.6  352.6 ^ u_pred.u_gate_ctx.u_icg/GCLK (ICGx1_ASAP7_75t_R)
             20.3    0.8  493.1 ^ u_pred.plane_k[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
        2.0   35.0   41.8 1134.0 ^ u_pred.u_gate_pipe.u_icg/GCLK (ICGx1_ASAP7_75t_R)
             16.8    0.2 1308.2 ^ u_pred.plane_row6[0][43]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                               -77.1   slack (VIOLATED)

The delay buffers that the tree builder puts above the small gates (four
above ``u_gate_ctx``) hold those branches back at FF, where they were
balanced, and overshoot at SS. The clock latency is about 500 ps at SS,
so the derates alone cost some 40 ps on every path between two branches.
We also tried to balance every branch in the same way: take a delay
buffer out wherever the registers below it arrive more than half its
delay after the mean, latest first. On the tree database of the second
run that took out eleven buffers, left the worst setup path as it was
(-77.1 ps) and made setup TNS worse (-2.42 to -3.00 ns at SS, placement
parasitics), since the failing paths run between particular branches and
not against the mean. It was not kept.

The logic depth of such a path is not set by the delay target of ABC.
Synthesis with a target of 700 ps instead of 909 ps gave the same
netlist, 99,915 cells. A lone 22-bit three-operand add, registered on
both sides and mapped by the same script on RVT cells, took 592 ps at SS
without wires on the Kogge-Stone map and 736 ps without it, so one carry
propagation with a counter level ahead of it fills most of a cycle at SS.

The next fix belongs to the tree: fewer levels between the root and the
gates, or gates balanced at SS. Placement at ideal clocks was within 4 ps
(-3.7 ps after the placement repair of the second run), so the setup miss
comes from the tree and not from the placement.
