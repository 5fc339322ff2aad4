Runs
====

One row per flow run that decided something. Slack is setup at SS in
``func`` from OpenSTA on the stage's database with ``flow/func.sdc``. Hold
is not given before a clock tree exists, and overflow and DRC counts not
before routing.

=======  =========  ===============  =========  ==========  =====  ========  ===  ==========================
run      commit     stage reached    WNS (ps)   TNS (ns)    hold   overflow  DRC  area
=======  =========  ===============  =========  ==========  =====  ========  ===  ==========================
trial    155ff81    detailed place   -391       -408        --     --        --   119,643 cells, 15,798 um2
base     0826172    detailed place   -16.3      -0.077      --     --        --   108,128 cells, 15,133 um2
ci       05b4bde    detailed place   -6.5       --          --     --        --   101,530 cells, 14,739 um2
ci       05b4bde    global route     -0.3       -0.0003     --     0         --   119,086 cells
ci       b7cf92b    detailed place   -7.4       -0.034      --     --        --   101,679 cells, 14,687 um2
full     798b31a    global route     -97.0      -1.66       -2.3   0         --   18,063 hold buffers
full     40738a8    clock tree       -75.8      -2.24       +5.0   --        --   4,920 hold buffers
full     40738a8    global route     -100.5     -2.31       +2.7   0         --   15,840 um2
full     40738a8    routed, GDS      -71.4      -0.404      -3.0   0         0    110,237 cells, 15,682 um2
full     7a3caf0    placed           +18.3      0           --     --        --   102,438 cells, 14,630 um2
full     7a3caf0    clock tree       -15.0      -0.05       +5.0   --        --   2,734 hold buffers
full     7a3caf0    global route     -36.7      -0.34       +1.2   0         --   wirelength 918,854 um
full     7a3caf0    routed, GDS      -18.9      -0.069      -3.1   0         0    109,302 cells, 15,810 um2
satd8    b383f27    placed           +41.6      0           --     --        --   122,349 cells, 53.2% placed
satd8    b383f27    clock tree       -3.6       -0.004      +5.0   --        --   4,140 hold buffers
satd8    b383f27    global route     -3.2       -0.007      +5.0   0         --   wirelength 1,058,389 um
eco      e984353    ECO on 7a3caf0   +3.6       0           +3.2   0         0    109,741 cells, 86 skew buffers
base     3211bf8    placed           +19.5      0           --     --        --   flow's place repair (ideal clocks)
base     3211bf8    global route     -17.6      -0.54       +5.0   0         --   wirelength 916,610 um
base     3211bf8    routed, GDS      -32.8      -0.240      -5.6   0         0    96 min, 37.2 GB detailed route
satd8    ca22690    placed           +5.7       0           --     --        --   flow's place repair (ideal clocks)
satd8    ca22690    global route     -59.6      -5.34       +3.0   0         --   wirelength 1,110,698 um
satd8    ca22690    placed           +4.7       0           --     --        --   slew margin 0 (experiment)
eco      1a46ec4    ECO on 3211bf8   -7.6       -0.016      +3.8   0         0    109,919 cells, 37 balance buffers
satd8    8ebc7b5    placed           +13.0      0           --     --        --   119,138 cells, 51.8% placed
base     c4fe532    clock tree       --         --          --     --        --   105 clones, 2 leaves over 25 um
base     c4fe532    global route     -13.6      -0.052      +5.0   0         --   8 threads
base     c4fe532    routed           -21.3      -0.299      --     0         0    flow extraction; 103 min, 38.2 GB
satd8    c4fe532    global route     -150.1     --          +3.3   0         --   one net 183.7 ps (see text)
eco      824d76a    ECO on c4fe532   +9.5       0           +2.3   0         0    110,679 cells, 293 skew buffers
satd8    fca202f    global route     -75.9      -7.84       -8.5   0         --   last slew repair, 6 nets
satd8    fca202f    placed           +3.9       0           --     --        --   timing weights (experiment)
satd8    fca202f    clock tree       --         --          --     --        --   builder delays out (experiment)
satd8    fca202f    global route     -51.1      -3.67       -11.4  0         --   from that tree (experiment)
base     fca202f    clock tree       --         --          --     --        --   builder delays out (experiment)
base     1728d0a    routed           -21.3      -0.299      --     0         0    flow report, one piece
eco      1728d0a    ECO, one piece   +9.5       0           +2.3   0         0    same as 824d76a
satd8    1728d0a    clock tree       --         --          --     --        --   14 builder delays out
satd8    1728d0a    global route     -112.0     -16.8       --     0         --   from that tree (experiment)
satd8    a14982b    global route     -22.2      -0.125      +4.6   0         --   drop's routing settings
satd8    570b4a6    routed           -23.3      -0.240      --     0         0    flow report, 135,060 cells
eco      570b4a6    ECO on satd8     +4.0       0           -0.1   0         0    131,206 cells, 540 skew buffers
base     570b4a6    clock tree       --         --          --     --        --   first fine balance (exp.)
base     570b4a6    global route     -13.8      -0.047      +4.6   0         --   from that tree (experiment)
base     19be716    clock tree       --         --          --     --        --   460.5/233.4, 19.0/15.1 ps
satd8    19be716    clock tree       --         --          --     --        --   475.9/245.8, 26.8/19.5 ps
base     5392572    global route     -5.6       -0.015      +4.0   0         --   tree step of 19be716
base     5392572    routed           -14.1      -0.109      -4.4   0         0    flow report; 78 min, 37.6 GB
satd8    5392572    global route     -10.2      -0.069      +4.6   0         --   tree step of 19be716
eco      c20ed10    ECO trial drop   +4.5       --          +8.0   --        --   estimate, no reroute (exp.)
eco      c20ed10    ECO on 5392572   +10.7      0           -2.6   0         0    110,675 cells, 190 balance buffers
eco      095b9d3    ECO on 5392572   +2.8       0           -1.4   0         0    110,742 cells, 87 min, 40.3 GB
close    eb05dc3    Vt swaps, base   +5.1       0           +2.2   0         0    4 swaps, no wire moved
satd8    7fd77e5    routed           -30.1      -0.298      --     0         0    flow report; 1 h 55 min, 42.3 GB
eco      eb05dc3    ECO on satd8     -7.4       --          +4.4   0         0    own extraction; 2 h 6 min
close    eb05dc3    Vt swaps, satd8  +10.2      0           +4.4   0         0    4 swaps, no wire moved
satd8    77e0b04    clock tree       +0.0       0           +5.0   --        --   no dummy loads: 55.88% (c1)
satd8    77e0b04    clock tree       +0.0       0           +5.0   --        --   BUFx8 sinks: 55.79% (c2)
satd8    77e0b04    clock tree       +0.1       0           +5.0   --        --   BUFx12 sinks: 55.79% (c3)
satd8    77e0b04    clock tree       +0.0       0           -29.9  --        --   HB hold cells: 55.73% (c4)
satd8    77e0b04    clock tree       -2.5       -0.005      +5.0   --        --   BUFx12 tree: 55.13% (c5)
satd8    77e0b04    clock tree       +0.0       0           +5.0   --        --   BUFx8 tree: 54.90% (c6)
satd8    77e0b04    global place     --         --          --     --        --   synthesis buffers out (xr)
satd8    77e0b04    global route     -3.1       -0.395      +0.9   --        --   recover_power, 56.71%
satd8    edfa6d2    clock tree       -2.5       -0.005      +5.0   --        --   125,977 cells, 55.13%
satd8    edfa6d2    global route     -12.9      -0.047      +1.9   0         --   126,722 cells, 55.32%
satd8    edfa6d2    routed           -20.2      -0.168      -8.9   0         0    flow report; 2 h 2 min, 41.8 GB
eco      af590ee    ECO+close satd8  +9.1       0           >= 0   0         0    127,771 cells, 55.57%; 0 swaps
close    8f1c606    clock swaps      +8.4       0           +4.5   0         0    port skew 38.2 ps; 4 swaps
full     f57cabc    signed off       +5.1       0           +2.2   0         0    clean clone, 6 h 10 min
=======  =========  ===============  =========  ==========  =====  ========  ===  ==========================

The ``full`` rows of the placement, clock tree and global route come from the flow's
repair and reports (SS setup, FF hold). The detailed route of the 798b31a
run was stopped by the kernel for lack of memory. The satd8 rows are the
final drop, built on the base's floorplan (check_frozen passed); its
detailed route was stopped on purpose, because it needs the memory of a
whole route and did not fit beside the base's sign-off in that session. The routed row is
sign-off's (extracted parasitics, both corners, both modes). Pictures of
the base's signed-off database (close row of eb05dc3): ``routed.png``,
``routed_congestion.png`` and ``routed_ir_drop.png``, reduced from the
final report images of the flow variant ``base_close`` with ImageMagick
(``convert -resize 900x -colors 256``, 600 wide for the congestion and
IR pictures).

The eco row is the ECO stage of e984353 on the routed database of
7a3caf0 (run record "ECO closure"): setup and hold from sign-off's
timing check on the ECO database, DRC from the router (0 violations).
The 3211bf8 base run is the first flow with a 15% slew margin and more of
M2 and M3 held back in global route; its first detailed-route iteration
left 29,365 violations against 35,679 for 7a3caf0. The satd8 run of
ca22690 is worse than that of b383f27 from placement on (+5.7 against
+41.6 ps at ideal clocks; at the tree a mean insertion of 540.8 ps at SS
and 280.0 ps at FF against 500 and 260, and branch means 39.2 ps apart
at FF). Its netlist also changed in between (the store
declaration of design review D1) and the cause has not been traced.

The 05b4bde rows come from the flow's own reports (flow SDC with the scan
enable free for hold repair, estimated parasitics); the other rows from
OpenSTA with ``flow/func.sdc``. Hold after the clock tree of 05b4bde
reached +9.6 ps in the repair at global route, which had not finished, so
the table gives no hold figure.

The eco row of 1a46ec4 is the ECO stage on the routed base of 3211bf8,
signed off on the checkout of f3de4c8 (setup and hold from sign-off's
slack check). The satd8
rows of 8ebc7b5 carry the store clock gates of design review D3; the
experiment row of ca22690 reran its placement with the slew margin at 0
and gave -230.5 ps before the place repair against -177.6 ps with 15%,
so the margin is not what made ca22690 worse than b383f27 (the global
placement of the changed netlist is identical in both runs). The satd8
global route of c4fe532 (store clock gates and both tree fixes, 4
threads) ended its repair at -34.4 ps on its own estimate, and at -150.1
ps after the incremental global route that follows the repair: on the
worst path, ``place16005`` drives 56 fF and its load ``place16004`` sees
550 ps of slew and 183.7 ps of wire delay. That net has been the same
since placement: ``place16005`` sits at x = 232 um and its loads at 107
to 121 um. We stopped the run before detailed routing. The cause was
found later: the tree step's setup repair had removed a buffer of that
net, and the global-route stage does not judge slew again after its last
incremental route (fca202f row).

The eco row of 824d76a is the ECO stage with the 20 ps and 20% margins
on the base rebuilt from the tree with the fixes of c4fe532: setup and
hold from sign-off's slack check (checkout of 824d76a), DRC from the
router. The satd8 rows of fca202f come from a worktree whose flow files
equal those of fca202f. The global route row is the drop's global route
rerun from its tree with ``flow/grt_finish.tcl``, the flow's own report
after that step (4 threads). The experiment rows are not in the flow:
global placement with stronger timing weights (pre-repair -127.4 ps
against -116.9), and a tree step that takes the builder's delay buffers
out above the latest branch. With it, the drop's tree passes all four
budgets (499.8 and 255.8 ps, 27.6 and 17.3 ps) and the base's misses
the SS spread by 0.2 ps (run record "Base sign-off with the tree fixes,
and the final drop's global route").

The satd8 routed row of 570b4a6 is the flow's final report of the
drop's detailed route from its global route of a14982b; the eco row
below it is sign-off's slack check on the drop's ECO database (run
record "The final drop routed, its ECO stage and sign-off"). The
570b4a6 base rows and the 19be716 rows come from build folders of
their own on the placed databases of 1728d0a (base) and a14982b
(drop), with the tree step named; the global route row is the flow's
own report after that stage (run record "Tree balance at both corners,
and the builder's delays").

The close row of 8f1c606 is sign-off's slack check on the final drop's
closing round database of that commit (ECO stage of af590ee; run
record "Clock arrivals in the closing round, and the final drop signed
off with its BUFx12 tree").

The 5392572 rows are the flow's own reports after that stage, on the
checkout of 5392572 (``make final REVISION=base`` and ``make
global_route REVISION=satd8``, 8 threads). The eco rows of c20ed10 are
the ECO stage of that commit: the trial on the drop's routed database
of 570b4a6, stopped before its reroute, gives the stage's own estimate;
the base row is sign-off's slack check on the base's ECO database (run
record "ECO bounds for port registers, branch chains, and the base
rebuilt with the tree of 19be716"). The eco row of 095b9d3 is sign-off's
slack check on the base's ECO database of that commit (run record "ECO
closing round and the router's allocator").

``signoff.csv`` holds the figures of the last whole sign-off run of each
configuration and is written by ``signoff run --record``.

Records:

- ``r01_trial_synthesis.rst``: cells per unit and the lane count
- ``r02_trial_placement.rst``: the first placement and the paths that
  sent the fixes into the RTL
- ``r03_placement.rst``: placement after those fixes
- ``r04_clock_tree.rst``: the first clock tree and global route
- ``r05_own_checks.rst``: the own checks on bad inputs
- ``r06_first_full_pass.rst``: the first routed database, GDS and whole
  sign-off run
- ``r07_tree_balance.rst``: clock tree balance and scan order, the cause
  of 18,063 hold buffers
- ``r08_rtl_freeze.rst``: RTL freeze, outline, pins, macros and grid
- ``r09_writer_rule.rst``: the neighbor writer rule checked at the port
- ``r10_rtl_check.rst``: the causes of the ``rtl`` check's misses
- ``r11_eco_stage.rst``: the first ECO stage on the routed database,
  stopped in detailed routing
- ``r12_setup_closure.rst``: plane rows, placement margin, gate clones and
  branch balance, and the second full run
- ``r13_eco_closure.rst``: useful skew and a whole reroute in the ECO
  stage, setup, hold and slew met on the routed base of 7a3caf0, and the
  stage of 1a46ec4 on the base of 3211bf8
- ``r14_tree_span.rst``: far leaf buffers behind a wide gate clone group
  and late branches after the balance rounds, with their fixes
- ``r15_base_signoff.rst``: the base's ECO stage and sign-off with the
  tree fixes, the final drop's long net at global route, its latest
  clock branch and the spread of its derived tree
- ``r16_rebuild.rst``: the base rebuilt and signed off in one piece
  from an empty build/, the builder-delay step without its bound, and
  the final drop's global route on the upper layers
- ``r17_satd8_routed.rst``: the final drop's detailed route, ECO stage,
  sign-off and own checks
- ``r18_tree_corners.rst``: the tree balance at both corners with three
  threshold voltages, and the builder's delays taken out under a
  measured bound
- ``r19_eco_bounds.rst``: the ECO stage's bound for port registers,
  branch chains and hold margin, the base routed and signed off with the
  tree step of 19be716, and its hold miss at scan inputs
- ``r20_eco_close.rst``: the base through the ECO stage that reads its
  constraints again, the closing round on trial, and the router under
  jemalloc
- ``r21_vt_close.rst``: the closing round by threshold-voltage swaps, the
  ``rtl`` check with the registers that synthesis removed or recoded
  listed, and the base's sign-off on the closing round's database
- ``r22_satd8_close.rst``: the final drop routed with the tree of
  19be716, its ECO stage, closing round and sign-off
- ``r23_satd8_area.rst``: the final drop signed off on its closing
  round with current pending rows, and its utilization and cell count
  taken to their causes
- ``r24_satd8_clock_arrivals.rst``: the final drop's database with
  the BUFx12 tree, its port skew and branch spread after the ECO
  stage's reroute, the closing round's clock arrival step and the
  drop's sign-off
- ``r25_base_make_signoff.rst``: the base signed off by one ``make
  signoff SIGNOFF_REVISIONS=base`` from a clean clone, its databases
  equal byte for byte to the stage-by-stage build
