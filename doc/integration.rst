Caroni-IMD integration notes
============================

Caroni-IMD is one flat hard macro, ``caroni_imd``, that chooses the intra
mode of each luma CU for one encoding pipeline. It has one clock, one
reset, four data interfaces and a scan port. What the ports show is in
the interface specification. These notes cover what the chip needs around
the block.

Clock and reset
---------------

- ``clk`` is the only clock, at 909 ps in functional use and 10 ns in scan
  shift. ``scan_en`` must be held at 0 in functional use.
- ``rst_n`` is synchronous to ``clk`` and active low. The block does not
  synchronize it, so the chip must deliver it on ``clk`` within the input
  budget below.
- ``rst_n`` must be low for at least 4 cycles.
- The block registers ``rst_n`` beside its pin and fans it out through two
  more stages. Counting the first edge that samples ``rst_n`` low as
  edge 1, the block shows both readies and ``res_valid`` low and sends no
  credit from edge 3 until it is ready again.
- Every sender is reset with the block. Valid must be low in every cycle
  in which ``rst_n`` is low. After reset the command stream restarts with
  a fresh word, and the originals stream with the first beat of the next
  accepted descriptor.
- The top line, left column and corner keep their contents through reset.
  Writes still in the port stages or slots are lost, and so are their
  credits.

Clock tree
~~~~~~~~~~

The tree is built for the block's own clock pin. Gates of more than 160
registers are cloned by location, and early gate branches are held back
by delay buffers at their gate's clock input (the plan, Clock tree
budget). The ECO stage balances the gate branches again on sign-off's
parasitics, with chains of up to three delay buffers, and then delays
the clocks of registers that capture early by one or two buffers (about
20 ps each at SS), port registers only while they stay 5 ps inside the
port skew limit. The closing round that follows swaps clock buffers and
gates between threshold-voltage flavors where the port skew or the
spread of the branch means misses its target after the ECO stage's
reroute (flow of 8f1c606; four swaps on the final drop). The base's
database comes from the closing round of eb05dc3, which had no such
step. Measured with ``make clock_tree`` on the closing round's database
of the base (flow of 5392572 with the tree step of 19be716, ECO stage of
095b9d3, closing round of eb05dc3, the flow's extraction):

======  ======================  ================================
corner  mean insertion delay    spread of the branch means
======  ======================  ================================
SS      452.9 ps                18.4 ps (167 branches)
FF      232.2 ps                13.8 ps
======  ======================  ================================

Sign-off's clocks check on the same database finds a clock pin slew of
at most 35.7 ps at TT against 60, and a spread of 37.0 ps at SS between
the mean clock arrival at the port registers and the latest of them,
against 45.45 (``u_nbr.in_data[11]``; 34.4 ps at TT and 34.2 ps at FF).
The mean arrival at the port registers is 418.9 ps at SS, 311.5 ps at
TT and 251.6 ps at FF.

On the final drop's closing round database (``make final
REVISION=satd8`` on edfa6d2 with its tree of BUFx12, ECO stage of
af590ee, closing round of 8f1c606), the same check measures a mean
insertion delay of 432.6 ps at SS and 215.1 ps at FF, and branch means
24.7 ps and 16.7 ps apart (196 branches). Sign-off finds a clock pin
slew of at most 43.0 ps at TT, and a port skew of 38.2 ps at SS
(``res_data[82]``; 38.7 ps at TT and 38.0 ps at FF) against 45.45.
Sign-off's mean clock arrival at the registers is 401.3 ps at SS, 292.9
ps at TT and 232.2 ps at FF.

The chip's clock must reach ``clk`` with the driver and within the input
budget below. Port registers are timed against the mean arrival at the
registers, so a parent that balances to the block takes the mean above,
not a single pin.

Port budgets
------------

Budgets count from the mean clock arrival at the block's port registers.
Every data input goes to a port register and every output comes from one.
The neighbor input registers load in every cycle. The command and
originals data registers load on valid and ready.

=======================  ======  =========  ==========  ==================
interface                edge    in (ps)    out (ps)    driver and load
=======================  ======  =========  ==========  ==================
commands (``cmd_``)      north   400        400         BUFx2, 5 fF
originals (``orig_``)    north   364        364         BUFx2, 5 fF
results (``res_``)       east    410        410         BUFx2, 5 fF
neighbors (``nbr_``)     west    591        591         BUFx2, 5 fF
clock, reset, scan       south   400        410         BUFx2, 5 fF
=======================  ======  =========  ==========  ==================

The driver is ``BUFx2_ASAP7_75t_R``. In ``shift`` every port has 50% of
the 10 ns period. The neighbor port leaves the block only 318 ps, so the
transform and reconstruction stage must meet its own share of that loop
as budgeted.

Neighbor writer
---------------

- After reset the writer has no credits. The block sends four credit
  pulses in cycles 16 to 19, counting the first edge that samples
  ``rst_n`` high as cycle 0.
- The writer's credit counter must be counting by cycle 16. Its reset can
  therefore be released up to 15 cycles after the block's, and no later.
- Every write uses one credit and returns exactly one, also when it is
  discarded. Its credit timing is given in the interface specification
  (Neighbor writes).
- A write can wait behind a reference read and keeps its credit while it
  waits. A reference read wins after it has lost four cycles in a row.
- The writer must not change a sample that an accepted CU reads until that
  CU's result has been taken.

Hand-off views
--------------

Both revisions, the base design and the final drop with 8x8 SATD, come
with the same views in the same outline and pins. ``make views`` writes
them into ``build/views`` from the routed database, or from the one that
``VIEWS_DATABASE`` names, with a log of each step in ``build/views/logs``.

========================  ======================================================
file                      contents
========================  ======================================================
``caroni_imd.gds``        routed layout, the GDS that the flow streamed beside
                          the database
``caroni_imd.lef``        outline, signal pins on M4 and M5, supply pins on the
                          M7 straps, M1 to M7 blocked over the whole outline
``caroni_imd_slow.lib``   timing model at SS, 0.63 V, 100 C
``caroni_imd_fast.lib``   timing model at FF, 0.77 V, 25 C
``caroni_imd.v``          netlist with scan stitched, without fill, decap and
                          tap cells
``caroni_imd_power.v``    netlist with ``VDD`` and ``VSS`` and every cell, for
                          LVS at the top
``caroni_imd.spef``       extracted parasitics
``caroni_imd_func.sdc``   constraints of ``func``
``caroni_imd_shift.sdc``  constraints of ``shift``
========================  ======================================================

- Each timing model is written in an OpenROAD session of its own, with
  only its corner's libraries loaded. With both loaded, the fast model
  would get the slow clock-to-output, which hides hold misses at the top.
- The models are written from the ``func`` constraints without the
  ``BUFx2`` driving cell, because write_timing_model would add its delay
  to every arc, the clock's included. ``scan_en`` is left free as in the
  flow, so the models also carry hold on ``scan_en`` and setup and hold on
  the scan inputs.
- write_timing_model ignores timing derates (the models came out the
  same with and without them). They contain neither the 5% OCV nor the
  10% on the SRAM arcs, so the top must derate the block's arcs itself.
- Hold inside the block has little margin for a top's flat timing.
  Sign-off leaves +2.2 ps at FF on the base and +4.5 ps on the final
  drop, timing the block alone. Flat timing of a block inside a top has
  been seen to read hold inside the block 4 to 6 ps worse than the block
  alone (the sign-off command's notes on closing, section "asap7, at
  20,000 cells and more"). The chip should time hold flat, with the
  block's netlist and SPEF, and expect misses of that size inside the
  block. No top was built or timed here.
- The platform has one set of extraction rules, so one SPEF serves both
  corners.
- The constraint files are written out resolved on the routed database,
  so they need no other file. Each input and output delay names as its
  reference pin the register clock pin nearest the mean clock arrival at
  both corners, and ``func`` holds ``scan_en`` at 0.

The fakeram macros have a single typical Liberty view, which both corners
load. Their arcs are estimates at SS and FF, and so is the timing of the
SRAM read and write paths inside the block. No port arc of the models
passes through an SRAM, since every port has its own register, but the
models' clock tree delays include the typical load of the SRAM clock
pins.

The base's views were written by ``make views`` from the closing
round's database, as part of ``make signoff SIGNOFF_REVISIONS=base`` in
a clean clone of f57cabc, which rebuilt that database byte for byte as
first built stage by stage (flow of 5392572, ECO stage of 095b9d3,
closing round of eb05dc3). It gives SIGNOFF PASS with nothing pending. Outline, pins, macro placement and power grid are frozen for
both revisions since RTL freeze (run record "RTL freeze").

Revisions
---------

Both revisions share the outline, pins, pin order, macro placement,
rows, taps and supply grid (``make check_frozen`` on the final drop's
floorplan passed against the base's). They differ in the cost path:
the final drop adds ``imd_had8`` and ranks CUs of 8x8 and larger on 8x8
SATD, so the result's modes and flags can differ, while the cost field
stays a 4x4 cost (interface specification, 8x8 SATD). Its sweep and
every cost pass of its search take 7 cycles more, within the bounds of
the interface specification (Throughput). The final drop also writes its
8x8 block store through five clock gates of its own, whose test enable
is ``scan_en`` like every other gate's. The final drop's views go to
``build/satd8/views``. They were
written by ``make views`` from its closing round's database, as part of
``make signoff_checks REVISION=satd8`` on the checkout of 8f1c606, whose
sign-off run passed (SIGNOFF PASS, 29 checks); of its own checks only
utilization misses (pending), so the drop is not signed off. Its clock
tree differs from the base's: BUFx12 below a BUFx24 root, without the
builder's dummy loads, and four of its clock buffers have other
threshold-voltage flavors from the closing round. Its timing models have not been compared with the
base's.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at SS. Its
supply pins are the M7 straps of its own grid, which run upright over the
whole core height, macros included. The chip grid joins them from M8.

=====  =====  ===========  ==========  =================  ================
net    layer  width (um)   pitch (um)  strap centres, x   extent, y (um)
=====  =====  ===========  ==========  =================  ================
VSS    M7     0.544        10.8        4.160 + 10.8 k     2.151 to 168.489
VDD    M7     0.544        10.8        5.504 + 10.8 k     2.151 to 168.489
=====  =====  ===========  ==========  =================  ================

Each net has 23 straps (k = 0 to 22), and a VSS strap lies 0.8 um to the
left of each VDD strap. Coordinates are from the die's lower left corner.

Feed from the chip grid
~~~~~~~~~~~~~~~~~~~~~~~

We assume that the chip has a mesh of 1.6 um straps on M8 and M9, with
VDD and VSS alternating (M8 allows straps up to 2 um wide). Over the
block the M8 straps run horizontally across every M7 pin. Each M8 strap
connects by a via stack only where it crosses a pin of its own net. We
take a pitch of 21.6 um per net, twice the block's M7 pitch, which gives
the parent 15% of M8 for the two nets. In block coordinates the VDD straps
lie at y = 5.4 + 21.6 k and the VSS straps at y = 16.2 + 21.6 k, so each
pin has 8 crossings and each net 184.

The sign-off configuration takes these crossings as the feed points of
the IR check (``power.sources``). ``scripts/power_sources.tcl`` derives
them from the routed database. It finds the M7 pins of both nets, keeps a
crossing where the whole M8 width lies on the pin, and writes the TOML
lines. ``PARENT_PITCH`` and ``PARENT_OFFSET`` (the first VDD strap's y)
give another chip grid, for example::

   DATABASE=build/flow/results/asap7/caroni_imd/base/6_final.odb \
     OUTPUT=build/power_sources.toml PARENT_PITCH=21.6 \
     openroad -no_splash -no_init -threads 1 -exit scripts/power_sources.tcl

Static drop
~~~~~~~~~~~

The figures come from ``signoff run --only power,ir`` on the routed
database of commit 40738a8, with the sign-off configuration of commit
d85f800 and its [files] pointed at that database. The sweep of the M8
pitch used the same configuration with the sources written for each
pitch, with the first VDD strap a quarter pitch above the die's lower
edge unless the table says otherwise. Power at SS on the workload is 105.7 mW. The fakeram has a single
typical view, so every figure here is an estimate.

=========================  ============  ============  ============================
feed                       VDD           VSS           worst point
=========================  ============  ============  ============================
whole M7 pins (old)        0.81%,        0.88%,        clock buffers,
                           5.09 mV       5.53 mV       (157.30, 85.59) VDD,
                                                       (157.30, 97.20) VSS
M8 crossings, 21.6 um      1.46%,        1.58%,        top-line macros,
                           9.18 mV       9.96 mV       (33.06, 23.33) VDD,
                                                       (51.42, 22.94) VSS
M8 crossings, 43.2 um      2.46%,        2.71%,        top-line macros,
                           15.5 mV       17.1 mV       (33.06, 23.33) VDD,
                                                       (33.06, 22.94) VSS
M8 crossings, 43.2 um,     3.26%,        2.18%,        top-line macros,
first VDD strap at 40 um   20.5 mV       13.7 mV       (33.06, 23.33) VDD,
                           (fails)                     (51.42, 22.94) VSS
M8 crossings, 54.0 um      3.64%,        2.98%,        north end of the VDD pins,
                           22.9 mV       18.8 mV       (124.36, 164.43) VDD,
                           (fails)                     top-line macros,
                                                       (51.42, 22.94) VSS
=========================  ============  ============  ============================

The limit is 3% per rail (18.9 mV), so the assumed grid meets it with
about 9 mV to spare. The worst points are the supply pins of the 256x32
top-line macros in the south-west corner, not the original macros. Each
top-line macro is 8.36 um wide, so exactly one M7 strap of each net passes
over it, and its current reaches that strap through the macro's M5 straps
and the M6 straps. From there the current runs along the M7 strap to the
nearest crossings, and M7 is the only wide upright layer of the block
grid (0.74 ohm per um at 0.544 um). The worst standard cells lie in the
pin channel between ``u_nbr.g_ram[2]`` and ``u_nbr.g_ram[3]``, at 6.6 mV
on VDD and 8.5 mV on VSS with the 21.6 um feed.

========================  =======  =======  =======
drop at u_nbr.g_ram[2]    old      21.6 um  43.2 um
========================  =======  =======  =======
VDD (mV)                  4.64     9.18     15.52
VSS (mV)                  4.32     9.75     17.10
========================  =======  =======  =======

The final drop, with the same grid, feed and macros, gives the same
worst drop, 1.58% and 9.96 mV at the top-line macros (its ``signoff run
--record`` in ``make signoff_checks REVISION=satd8`` on 8f1c606, 113.6
mW, estimates), since the worst point is set by the macros' power and
not by the logic.

Note that the sign-off adds the stated macro power (3 mW per 256x32 and
6 mW per 256x128) to the 3.1 mW that the fakeram Liberty already gives
each macro. The macros therefore draw 73 mW in this analysis, against the
42 mW stated, and the drop at the top-line macros is pessimistic.

Drop budget
~~~~~~~~~~~

The block's drop is measured from the crossings on its M7 pins, and the
drops of the levels add. The chip must therefore take its own drop, from
the bumps through M9 and M8 to the via stacks, out of what is left of the
cells' supply budget after the block's share. The block's share is 1.6%
(10 mV) with the assumed grid, and it may grow to its 3% limit.

With a quarter-pitch offset the block meets its limit up to an M8 pitch
of 43.2 um and misses it at 54 um. What limits it is the length of M7 strap that carries current
without a crossing, because the frozen grid has no other wide upright
layer. At 54 um the VDD pins end 47 um beyond their last crossing, and
the clock buffers near the north edge see 22.9 mV there. At 43.2 um with
a quarter-pitch offset no strap end lies more than 30 um from a crossing.
Shifted so that the VDD pins end 38 and 42 um from their nearest
crossings, the same pitch misses on VDD at the top-line macros (3.26%).
The chip grid must therefore meet both rules below.

- The M8 straps of each net cross the block's pins at a pitch of at most
  43.2 um.
- Each pin has a crossing of its own net within 30 um of both of its ends
  (y = 2.151 and 168.489 um in block coordinates).
