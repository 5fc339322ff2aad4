The final drop routed with the tree of 19be716, its ECO stage and closing round
===============================================================================

The final drop had last been signed off on its ECO database of 570b4a6
(run record "The final drop routed, its ECO stage and sign-off"), built
with the tree step and ECO stage of that commit. This record takes it
from its global route of 5392572 (tree step of 19be716) through the
detailed route, the ECO stage of 095b9d3 and the closing round of
eb05dc3, and signs it off.

Detailed route
--------------

``make final REVISION=satd8 NUM_CORES=8`` on the checkout of 7fd77e5,
whose flow files up to the route are those of 5392572 (the stamps of
every stage through global route matched, so the run started at the
detailed route): 1 h 55 min, 42.3 GB peak, no violation after the
router's last iteration. The flow's report on its own extraction:
setup -30.1 ps at SS (TNS -297.6 ps).

ECO stage
---------

``make eco_close REVISION=satd8 NUM_CORES=8`` on the checkout of
eb05dc3 runs the ECO stage (flow/eco.tcl of 095b9d3, unchanged since)
and then the closing round. The ECO stage took 7,557 s by its own count
(2 h 6 min), most of it in its whole-block detailed route; it ran beside
the base's sign-off for its first 40 minutes. Its figures (estimates
before the reroute, then its own extraction):

==============================  =============  =============  ================
step of the ECO stage           setup SS (ps)  hold FF (ps)   port skew SS/FF
==============================  =============  =============  ================
before (sign-off's parasitics)  -30.11         -6.82          --
branches balanced (199)         -30.05         -8.10          --
useful skew (440 buffers)       -30.05         -15.84         34.9 / 28.8 ps
constraints read again          -30.05         -15.84         34.9 / 28.8 ps
hold repaired                   -30.05         +8.01          34.9 / 28.8 ps
setup repaired (sizing)         +20.00         +8.01          34.9 / 28.8 ps
after the reroute (extracted)   -7.43          +4.39          35.5 / 29.3 ps
==============================  =============  =============  ================

The balance brought the branch spread to 21.4 ps at SS and 14.4 ps at
FF by its estimate. The stage added 1,622 cells and resized 63, changed
3,095 nets (985 clock nets), and took out the wires of 127,342 nets for
its reroute, which moved setup by 27 ps and left four endpoints short
(the write data of two neighbor SRAMs and one clock gate enable).

Closing round
-------------

The closing round on sign-off's parasitics of that database, 198 s:

=============================================  =========================  ==================
endpoint                                       swap                       setup slack
=============================================  =========================  ==================
``u_nbr.g_ram[4].u_ram.u_ram/wd_in[27]``       ``u_nbr.read_ptr[0]``      -7.43 to +10.13 ps
                                               SDFHx1 L to SL
``u_seq.u_dt.u_live_gate.u_icg_clone3/ENA``    ``u_seq.split_type[0]``    -0.48 to +16.55 ps
                                               SDFHx1 L to SL
``u_nbr.g_ram[5].u_ram.u_ram/wd_in[13]``       ``_157541_`` AO21x1 R      +1.94 to +18.02 ps
                                               to L
``u_nbr.g_ram[5].u_ram.u_ram/wd_in[14]``       ``u_nbr.read_ptr[1]``      +2.26 to +18.27 ps
                                               SDFHx1 L to SL
=============================================  =========================  ==================

Three more short endpoints of the first SRAM were mended by the first
swap. After the round: setup +10.18 ps at SS, hold +10.82 ps at SS and
+4.39 ps at FF, no endpoint short and no slew or capacitance violation;
logic cells R 87,017, L 31,546, SL 12,294. The two SRAM read pointers
launch the paths into the write data of the SRAMs that they address, so
their faster flavor takes setup from them without any path of theirs
falling under 3 ps of hold.

The rtl check on the drop
-------------------------

``signoff run -j 1 --only rtl`` on a copy of the drop's configuration
that names its routed database (``satd8/6_final.odb``; own ``--out``,
7 min): PASS, 7 of 7, with 172 of 57,590 compare points on random
cycles and no register without a partner, so the drop's configuration
needs no ``[[retimed]]`` entry.

Sign-off
--------

``make signoff_checks REVISION=satd8 NUM_CORES=8`` on the checkout of
eb05dc3 (the ``satd8_close`` database above; beside the base's release
run): ``signoff run --record`` gave SIGNOFF FAIL with 27 checks passed
(antenna, rebuilt, levels and faults do not apply). Slack and clocks
failed, each only on pending rows of the drop's database of 570b4a6
that had nothing left under them: hold at FF in both modes and port
skew at SS, TT and FF ("nothing fails under the pending row ...: remove
the row"). The five rows are removed, and ``signoff run -j 4 --only
slack,clocks`` on the same database (own ``--out``) then passed
both: slack 36 of 36 items, clocks 10 of 10.

===============================  ==========================================
figure                           satd8_close (eb05dc3)
===============================  ==========================================
setup, SS, ``func``              +10.182 ps,
                                 ``u_pred.u_main_window.g_lower[2].select[1]``
                                 to ``u_pred.ipf_main5[26]``
hold, FF, both modes             +4.385 ps, ``u_nbr.g_slot[0].entry[43]``
                                 to the write data of ``u_nbr.g_ram[1]``
hold, SS / TT                    +10.819 / +7.849 ps
port skew, ``func``, SS/TT/FF    39.1 / 39.3 / 39.8 ps (limit 45.45)
clock pin slew, TT               39.8 ps (limit 60)
power, SS, workload              117.5 mW (estimate)
IR drop, worst rail              1.58%, 9.97 mV (estimate)
rtl                              7 of 7 items
coverage                         99.7% of lines, 99.5% of branches
mutants                          30 of 30, control 18 of 20
===============================  ==========================================

Own checks: utilization 57.2% (19,173 of 33,517 um2) against 52 +-2 and
131,116 placed cells against 119,000 +-10% failed, both listed in
signoff/pending (the floorplan check reads pending rows under the
base's key names only, so it reports them as failures); SLVT 9.4%
(12,294 cells), every floorplan and scan target (16 chains of 1,159 to
1,160 flops), check_frozen against the base's floorplan, and the clock
tree at the tree (475.9 and 245.8 ps, branch spreads 26.8 and 19.5 ps)
and routed (451.2 and 231.9 ps, 23.6 and 16.5 ps) passed. The row of
the drop's clock tree in signoff/pending is removed. The scan shift simulation
(16 chains, 18,556 flops, 1,224 cycles), the model's tests (47), the
four-state run (3 results, 3,093 cycles) and the views passed. The
target took 45 min 22 s, 13.2 GB at most in one process, and ended
"FAILED (satd8): signoff check_floorplan".

Not run
-------

- A whole ``signoff run`` of the drop with the stale rows removed, and
  ``signoff run --release`` on it.
