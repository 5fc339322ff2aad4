ECO stage
=========

``make eco`` repairs the routed database of the flow (``6_final.odb``)
and routes only what it changed. It first runs ``signoff run --only
parasitics`` on that database, so that the repairs see sign-off's own
SPEF for the SS and FF corners. ``flow/eco.tcl`` then loads both corners
with ``flow/func.sdc`` (scan enable free, as in the flow), removes the
fill, starts the incremental global router and repairs in this order:

- slew and capacitance with ``repair_design`` (10% margins)
- hold with ``repair_timing -hold`` at a 5 ps margin, and a delay cell
  (``HB1xp67_ASAP7_75t_R``) in front of every endpoint that the repair
  leaves short (RSZ-0064)
- setup with ``repair_timing -setup``, sizing moves only, 100 iterations,
  then the hold step again

Every cell that kept its master and place is locked while
``detailed_placement`` legalizes the new and resized cells. Each net whose
pins, or whose cells' masters, places or orientations, changed loses its
wires. The stage then ends the incremental global route, runs
``detailed_route``, puts the fill back, runs ``global_connect`` and writes
``6_1_fill.odb`` of the flow variant ``eco``. The flow's own final stage
(``do-6_report do-gds``) writes ``6_final.odb``, the netlist and the GDS
of that variant from it, by the same KLayout merge as the base. The clock
tree is not changed, and no setup fix is expected from the stage beyond
the last few picoseconds.

Run
---

We ran the stage on the routed database of commit 40738a8 (run record
"First full pass") with the script of commit 77b0a69, at 4 threads. It
stopped in the third iteration of detailed routing, so no ECO database,
GDS or sign-off result exists yet.

The figures before the repairs are the stage's own, from sign-off's SPEF
in one session with both corners. They equal sign-off's on the same
database (setup -71.4 ps, hold -2.95 ps, 108 slew violations at SS and 32
at FF)::

   ECO before: setup/slow -71.36 ps, hold/slow 15.01 ps, slew/slow 108, setup/fast 146.86 ps, hold/fast -2.95 ps, slew/fast 32, setup endpoints 34, hold endpoints 9, cells 115683

After the repairs, on sign-off's SPEF for the untouched nets and Steiner
estimates for the changed ones:

====================  ===========  =====================
figure                before       after repairs
                                   (estimate)
====================  ===========  =====================
setup WNS, SS         -71.36 ps    -64.82 ps
setup endpoints       34           17
hold WNS, FF          -2.95 ps     +5.01 ps
hold endpoints        9            0
slew violations, SS   108          0
slew violations, FF   32           0
cells (no fill)       115,683      115,898
====================  ===========  =====================

The repairs added 215 cells (25 slew buffers in 16 nets, the rest hold
buffers), resized 25 (24 of them to a faster threshold voltage) and
swapped pins on 15. No delay cell was needed. Note that the hold repair
reports 21 buffers (RSZ-0032) while the cell count rose by 190, which we
have not explained yet. Legalization moved only
those 240 cells, by 6.2 um at most, and 509 nets lost their wires, none
of them a clock net::

   [INFO FLW-0962] 215 cells added (0 delay cells), 25 resized, 0 moved
   [INFO FLW-0963] 509 nets to route again, 0 of them clock nets

Detailed routing then failed::

   [INFO DRT-0199]   Number of violations = 1740.
   [INFO DRT-0267] cpu time = 02:02:24, elapsed time = 00:31:41, memory = 38055.91 (MB), peak = 38859.00 (MB)
   [INFO DRT-0199]   Number of violations = 525.
   [INFO DRT-0267] cpu time = 01:55:20, elapsed time = 00:29:50, memory = 38307.12 (MB), peak = 39466.58 (MB)
   [ERROR DRT-1231] Pin u_nbr.g_slot\[1\].entry\[32\]$_DFF_P_/D does not have access point

Time and memory
---------------

===========================================  ===========  ===========
step                                         time         peak memory
===========================================  ===========  ===========
sign-off parasitics (``--only parasitics``)  6 min 40 s   2.7 GB
load, repairs, legalization                  about 5 min  4.7 GB
pin access                                   8 min 30 s   5.9 GB
detailed route, iterations 0 and 1           61 min       39.5 GB
detailed route, iteration 2 until the stop   5 min        39.1 GB
whole stage until the stop                   81 min       40.4 GB
===========================================  ===========  ===========

Cause
-----

Three faults came up on the way, and the first two are fixed in the
script.

- With global-route estimates for the changed nets
  (``est::set_parasitics_src global_routing``), ``repair_design`` stopped
  on a buffer that it had just inserted. The routes that the router
  restores from the stored guides do not reach the pins of such a net::

     [ERROR RSZ-0074] Failed to build tree from global routes for pin 'load_slew21843/Y' and net 'net21836' at grid (15675, 156465): found route to 1 pins, expected 11

  The changed nets now take Steiner estimates. Sign-off's SPEF stays on
  every other net.
- In the same mode, setup repair with buffering lost the guides of two new
  nets and stopped with a corrupt edge usage::

     [WARNING GRT-0304] Fail to restore routing segments from guides for net net23224. The following pins are not covered: rebuffer23030/A .
     [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (118, 202) usage=65535 limit=3300

  Setup repair is now limited to sizing, VT swaps and pin swaps.
- ``detailed_route`` does not route the 509 nets alone. It works the whole
  block in every iteration, at the memory and time of the first full
  route (38.6 GB there at 8 threads), and the first iteration left 1,740
  violations although every other wire was kept. In the third iteration
  it stopped on a flip-flop input with no access point. The flop and its
  ``D`` net were not changed, but a new hold buffer (``hold29964``) sits
  in the row above it, 1.6 um from its origin, found in a second run of
  the repairs. This is the trap of a pin whose access a new neighbour
  takes.

Fix that follows
----------------

The second form of the stage (run record "ECO closure") takes every wire
out and routes the whole block along the kept global routes, so that pin
access runs with no wire in place. The options below were the ones
considered before it.

- Before ``detailed_route``, destroy the wires of every net with a pin
  on a cell beside a new or moved cell as well, or keep new cells a site
  away from such pins with placement padding. Neither has been written
  or tried.
- Keep the change small enough for the router: hold buffers on the nets
  that sign-off fails, and no pin swaps.
- If the whole-block route stays at 40 GB and an hour and a half, route
  the changed nets in a session of their own with every other net held
  as special wiring, and splice the result back.

What was not run
----------------

- The ECO database, its netlist, GDS and fill were not written, so the
  sign-off command's ``timing``, ``electrical`` and ``routing`` checks did
  not run on it. The "after repairs" figures are estimates.
- The stage did not run twice to the end. A second run of its repairs
  and legalization alone, at 4 threads on the same inputs, printed the
  same four figure lines and the same cell counts (215 added, 25
  resized). Whether detailed routing and the written database repeat
  exactly is not known.
- ``make eco`` did not run in one piece. The sign-off parasitics and the
  ``eco.tcl`` step were started by hand with the same commands, the
  second under a lock that keeps it from routing beside another detailed
  route.
- The delay-cell step for endpoints that ``repair_timing`` leaves short
  was never reached, since no endpoint was left. The delay cell is one
  that the platform's ``DONT_USE_CELLS`` bars from the flow's own repair.
- The clock pin slew at TT (``u_orig.beat[140]``, 62.1 ps) is in the
  clock tree, which the stage does not change. The 10 unbuffered scan
  outputs are left to the scan stitch.
- The stage stays under 8 GB until detailed routing (5.9 GB at most),
  and takes 40.4 GB in it.

Recipe
------

::

   ECO_LOCK ?=
   ECO_RESULTS = $(WORK)/results/asap7/caroni_imd/eco
   ECO_PARASITICS = build/signoff/eco_parasitics
   eco:
   	@test -s $(RESULTS)/6_final.odb || { echo "eco: $(RESULTS)/6_final.odb is missing" >&2; exit 1; }
   	signoff run -j 4 --only parasitics --out $(ECO_PARASITICS) $(SIGNOFF_CONFIG)
   	rm -rf $(ECO_RESULTS)
   	mkdir -p $(ECO_RESULTS)
   	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
   	ECO_DATABASE=$(RESULTS)/6_final.odb ECO_PARASITICS=$(ECO_PARASITICS)/parasitics $(ECO_LOCK) \
   	  $(ORFS) FLOW_VARIANT=eco NUM_CORES=4 RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=7_eco run
   	$(ORFS) FLOW_VARIANT=eco NUM_CORES=4 do-6_report do-gds
