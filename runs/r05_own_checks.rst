Own checks on bad inputs
========================

The block has three checks of its own besides the sign-off command. The
floorplan and scan check holds the placed database and the flow settings
to the floorplan and scan targets. The scan shift simulation shifts a
random pattern through all 16 chains of the netlist written from a
database. The four-state reset run simulates the RTL in Icarus and fails
when a control output is unknown after reset. Each check was run on
inputs that it must reject and on the unmodified input.

Every run used the scripts of commit 798b31a and the placed and clock-tree
databases (``3_place.odb``, ``4_cts.odb``) that ``make ci`` built from
commit 05b4bde in a clean clone. The bad databases were made by an
OpenROAD Tcl script on copies in a scratch folder outside the checkout
(``$SCRATCH`` below), one change per copy, and every check ran with one
thread. No flow result and no committed file was changed.

Floorplan and scan check
------------------------

The check ran from the top of the checkout as CI runs it::

   openroad -no_splash -exit -threads 1 -db $SCRATCH/bad_orient.odb scripts/check_floorplan.tcl

On the unmodified databases every line passed except the cell count,
which signoff/pending lists, and the exit status was 0::

   PASS  utilization            44.0% of the core less the macros (14739 of 33517 um2), target 48 +-5
   OPEN  placed_cells           101530 standard cells without taps, target 50000 +-10%
   PASS  slvt_share             8.9% SLVT (9051 cells), at most 25%
   PASS  scan_chains            16 chains of 912 to 913 flops hold all 14601 scan flops
   FLOORPLAN CHECK OPEN (1 listed in signoff/pending)

The clock-tree database gave the same verdicts, with 49.3% utilization
and 8.2% SLVT. The bad inputs and the lines that failed are below. Lines
that still passed are left out.

=================  ==========================================================  ===============================
bad input          change made on the copy                                     failed lines
=================  ==========================================================  ===============================
orientation        ``u_nbr.g_ram[1]`` set from R0 to MY at its own origin      macro_placement, macro_channels,
                                                                               keep_outs
macro moved        ``u_orig.g_bank[1].u_low`` moved 5 um south                 macro_placement, keep_outs
SLVT share         30,000 cells swapped to their ``_SL`` masters               slvt_share
utilization        6,412 NAND, NOR, AO and OA gates (700 um2) deleted          utilization
keep-out           one inverter moved into the hard blockage above the         keep_outs
                   top-line row
pin side           ``res_valid`` pin moved from the east to the north edge     pin_sides
open chain         SI of the 401st flop of chain 5 disconnected                scan_chains
crossed chains     SI of the 401st flop of chain 3 tied to the QN net of the   scan_chains
                   201st flop of chain 9
routing layers     ``MAX_ROUTING_LAYER`` set to M9 in a copy of the flow       routing_layers
                   configuration (``FLOW_CONFIG``)
pending list       run from a folder without signoff/pending                   pending_list
pending row        the ``placed_cells`` row left out of a copy of the list     placed_cells
no database        a database path that does not exist                         read_db error
=================  ==========================================================  ===============================

Every bad input ended with exit status 1. Some of the tool's lines::

   FAIL  macro_placement        u_nbr.g_ram\[1\].u_ram.u_ram is MY, not R0
   FAIL  macro_channels         u_nbr.g_ram\[0\].u_ram.u_ram and u_nbr.g_ram\[1\].u_ram.u_ram do not face
   FAIL  macro_placement        u_orig.g_bank\[1\].u_low.u_ram is not flush with the north edge
   FAIL  slvt_share             38.5% SLVT (39051 cells), at most 25%
   FAIL  utilization            41.9% of the core less the macros (14039 of 33517 um2), target 48 +-5
   FAIL  keep_outs              1 standard cells inside keep-outs
   FAIL  pin_sides              res_valid on north at 100.0
   FAIL  scan_chains            chain 5 breaks after 400 flops; lengths 400 912 913 are not balanced; 513 of 14601 scan flops on no chain
   FAIL  scan_chains            chain 3 breaks after 400 flops; chain 9 breaks after 201 flops; lengths 201 400 912 913 are not balanced; 1224 of 14601 scan flops on no chain
   FAIL  routing_layers         MAX_ROUTING_LAYER is M9
   FAIL  pending_list           signoff/pending is missing
   FAIL  placed_cells           101530 standard cells without taps, target 50000 +-10%
   FLOORPLAN CHECK FAIL (3)

A FIRM macro cannot be turned or moved in OpenDB, so the edit script set
it to PLACED, made the change and set it back to FIRM. A first
utilization case deleted buffers instead of logic gates. It failed on
utilization as well, but also cut seven chains, because the chains run
through buffers, so we replaced it with the case above.

Scan shift simulation
---------------------

The simulation ran on the databases and on two broken copies::

   scripts/scan_shift/run.sh $SCRATCH/3_place.odb $SCRATCH/scan_good
   scripts/scan_shift/run.sh $SCRATCH/bad_chain_open.odb $SCRATCH/scan_chain_open

=======================  ===============================================  ===========
database                 result                                           exit status
=======================  ===============================================  ===========
placed, unmodified       SCAN SHIFT PASS (16 chains, 14601 flops, 977     0
                         cycles)
clock tree, unmodified   SCAN SHIFT PASS, same figures                    0
open chain               SCAN SHIFT FAIL (1 of 16 chains)                 1
crossed chains           SCAN SHIFT FAIL (1 of 16 chains)                 1
=======================  ===============================================  ===========

The broken copies are the ``open chain`` and ``crossed chains`` inputs of
the floorplan check. The failing lines were::

   FAIL chain 5: 913 flops, inverting, 65 of 65 bits wrong
   FAIL chain 3: 913 flops, inverting, 38 of 65 bits wrong

With the chains crossed, chain 9 still shifts correctly, because its own
flops are unchanged and only gain a load. The simulation therefore
names chain 3 alone, while the floorplan check names both. A run took
about 2.5 to 3 minutes.

Four-state reset run
--------------------

The bad input was a scratch tree holding copies of the design list, the
RTL and the ``after`` vectors, in which the result port's output register
lost its reset::

      always_ff @(posedge clk) begin
   -    if (port_rst)
   -      res_valid <= 1'b0;
   -    else
   -      res_valid <= push || spare_valid || (res_valid && !res_ready);
   +    res_valid <= push || spare_valid || (res_valid && !res_ready);
      end

It ran with the checkout's script and testbench::

   ROOT=$SCRATCH/xprop_tree OUT=$SCRATCH/xprop_bad scripts/xprop/run.sh

================  ==================================================  ===========
RTL               result                                              exit status
================  ==================================================  ===========
checkout          XPROP PASS 3 results, 3020 cycles                   0
reset removed     XPROP FAIL res_valid is X at edge 5, cycle 0 after  1
                  reset
================  ==================================================  ===========

Not checked
-----------

Every check rejected every bad input that it was given, and we found no
weakness that let one pass. The following was not tried:

- The floorplan check's macro_passage line was not driven to a failure.
- Its routing_layers line failed only on the configured layer. No wire,
  strap or supply pin above M7 was added, and neither database has
  signal routing.
- Utilization was taken only below its band, not above it.
- The scan shift simulation was not run on a chain that keeps its length
  with its flops in another order, which a shift test cannot see.
- Only one control output (``res_valid``) lost its reset in the
  four-state run. The other outputs it checks were not tried.

When the database cannot be read, the shift simulation exits with status
1 but prints nothing, and the error is only in its ``write_netlist.log``.
The floorplan check prints the read error itself.

Frozen floorplan check
----------------------

The final drop repeats the floorplan step on its own netlist, and
scripts/check_frozen.tcl compares the result with the base's floorplan
database. It compares the macros (name, master, location, orientation),
every special wire shape and via of ``VDD`` and ``VSS``, the rows, the
tap cells and the keep-outs, and prints the first five differences of
each. The script was that of commit 9eff9c1. The base's
``2_floorplan.odb`` was built from commit 8bf4f82 with two threads, and
each bad input was a copy of it, changed by an OpenROAD Tcl script in a
scratch folder outside the checkout, one change per copy::

   FROZEN_START=build/flow/results/asap7/caroni_imd/base/2_floorplan.odb \
     openroad -no_splash -exit -threads 1 -db $SCRATCH/bad_macro_moved.odb scripts/check_frozen.tcl

The good input was a final-drop floorplan built with commit 6f1508a from
a scratch patch that adds a parity register to ``imd_had``, 585
instances more than the base. It passed with exit status 0, and its 494
pin shapes were also equal to the base's::

   PASS  macros                 10 macros as frozen
   PASS  grid                   109440 grid shapes and vias as frozen
   PASS  rows                   1703 rows as frozen
   PASS  taps                   5436 tap cells as frozen
   PASS  blockages              9 blockages as frozen
   FROZEN CHECK PASS against build/flow/results/asap7/caroni_imd/base/2_floorplan.odb

=================  ==========================================================  ===============
bad input          change made on the copy                                     failed lines
=================  ==========================================================  ===============
macro moved        ``u_orig.g_bank[1].u_low`` moved 5 um south                 macros
orientation        ``u_nbr.g_ram[1]`` set from R0 to MY at its own origin      macros
via removed        the first via of ``VDD``                                    grid
strap moved        the first M6 strap of ``VSS`` moved 54 nm north             grid
row removed        the 101st row                                               rows
tap removed        the first tap cell                                          taps
keep-out moved     the keep-out above the top-line row moved 1 um east         blockages
no start           ``FROZEN_START`` unset, then naming a missing file          frozen_start
=================  ==========================================================  ===============

Every bad input ended with exit status 1, and no other line failed. Some
of the tool's lines::

   FAIL  macros                 2 lines differ from the 10 frozen macros
         added    u_orig.g_bank\[1\].u_low.u_ram fakeram_256x128 at 233.408 79.48 R0
         missing  u_orig.g_bank\[1\].u_low.u_ram fakeram_256x128 at 233.408 84.48 R0
   FAIL  grid                   1 lines differ from the 109440 frozen grid shapes and vias
         missing  VDD via via5_6_120_288_1_2_58_322 at 248.6 165.057
   FAIL  grid                   2 lines differ from the 109440 frozen grid shapes and vias
         missing  VSS M6 2.7 40.329 245.52 40.617 STRIPE
         added    VSS M6 2.7 40.383 245.52 40.671 STRIPE
   FAIL  taps                   1 lines differ from the 5436 frozen tap cells
         missing  PHY_EDGE_ROW_1_west_2_Right_0 TAPCELL_ASAP7_75t_L at 19.872 2.43 R180
   FAIL  frozen_start           FROZEN_START names no database
   FROZEN CHECK FAIL (1) against build/flow/results/asap7/caroni_imd/base/2_floorplan.odb

A database path that does not exist ends in OpenROAD's own read error
and exit status 1.

Not checked by this script:

- Pins, pin order and outline, which the [frozen] table of the final
  drop's sign-off configuration holds.
- The supply pins on M7, the routing tracks, and the wire type of the
  special wires.
- A via is known by its name and position. The generated via names carry
  their cut and enclosure sizes, so a via of another size has another
  name, but two via definitions of one name and different shapes would
  pass.
- The check has not yet run on a routed final-drop database, where
  ``make signoff`` runs it.

Clock tree budget
-----------------

``scripts/clock_tree/report.tcl`` was run at SS on the tree database of
40738a8, whose gate branches were built by the stock tree builder::

   PASS  latency_SS             mean insertion delay 496.3 ps over 14601 registers, budget 500 ps
   FAIL  branch_skew_SS         branch means 464.5 (u_cmd.g_rate\[0\].u_rate_gate.u_icg) to 544.6 ps
                                (u_nbr.g_left\[5\].u_left_gate.u_icg), 63 branches, budget 30 ps
   CLOCK TREE CHECK FAIL (1)

It exits with status 1. On the tree database of 7a3caf0 both corners
pass (run record "Setup closure").

Routing layers on a routed database
-----------------------------------

On the routed database of 7a3caf0 the floorplan check stopped with a Tcl
error in its routing-layer step (``dbWire`` has no shape iterator in the
Tcl interface), so it could not pass. The step now reads the signal wires
from the DEF that the flow writes beside the database (``CHECK_DEF``).
Seen to fail on a DEF with one M8 segment and with no DEF::

   FAIL  routing_layers         1 signal wire segments above M7
   FAIL  routing_layers         routed database without its DEF (CHECK_DEF)

On the flow's 6_final.def of 7a3caf0 it passes.

Un-scanned copy for the rtl check
---------------------------------

``scripts/rtl_unscanned/unscan.tcl`` (``make rtl_unscanned``) was run on
a copy of the ECO database of 7a3caf0 in which
``tests/cases/rtl_unscanned/bad_scan_enable.tcl`` had moved the SE pin
of one scan flip-flop to the flip-flop's own output::

   [INFO FLW-0941] 1 scan enables driven from arr_ready$_SDFFE_PP0P_ (SDFHx1_ASAP7_75t_L)
   [INFO FLW-0941] 14620 scan enables driven from scan_en
   [ERROR FLW-0942] 1 problems, the first: arr_ready$_SDFFE_PP0P_: SE from arr_ready$_SDFFE_PP0P_ (SDFHx1_ASAP7_75t_L)

OpenROAD exited with status 1 and wrote no copy. On the unchanged
database all 14,621 enables trace to ``scan_en`` and the copy is written
(run record "RTL comparison misses").
