RTL freeze
==========

RTL freeze is declared on the RTL of commit b7cf92b: the files that
design.json lists and design.json itself, unchanged since that commit.
The first full pass (run record "First full pass") routed this RTL clean
on the outline below, with 46.8% utilization.

The runs so far call for no RTL change. The setup miss after the tree
comes from clock skew between gate branches and the 5% derates on about
500 ps of latency (run record "Clock tree balance and scan order"), and
placement at ideal clocks was within 4 ps. The plane rows of ``u_pred``
are the one path with no margin at zero skew. If the tree work cannot
close it, it is the first candidate for a change after freeze, with the
report lines of that record as its reason.

Frozen for both revisions
-------------------------

The base design and the final drop with 8x8 SATD share the following.
Each is written by a committed script, and the design plan (Floorplan and
Power) gives the derivation.

===============  ==============================================================
item             frozen as
===============  ==============================================================
die              252.288 x 170.64 um (1.48:1), ``DIE_AREA`` in flow/config.mk
core             2.16 to 250.128 by 2.16 to 168.48 um, 41,242 um2, of which
                 33,517 um2 outside the macros
pins             flow/floorplan.tcl: originals and commands north (M5),
                 results east and neighbors west (M4), clock, reset and scan
                 south (M5), in the slots of the plan
macros           flow/macros.tcl: six 256x32 in three facing pairs flush
                 south-west, four 256x128 in two facing pairs flush
                 north-east, MY and R0 in each pair, 5 um keep-outs on the
                 sides without pins
power grid       flow/pdn.tcl: M1 and M2 rails, M5 and M6 straps at 5.4 um,
                 M7 straps at 10.8 um as the block's supply pins, M5 straps
                 at 1.8 um over the macros
routing layers   M2 to M7
===============  ==============================================================

Utilization
-----------

The plan defines utilization as standard cells over the core less the
macros. The routed base has 15,682 um2 of cells (sign-off's cell area,
tap, fill and decap cells left out), 46.8% of 33,517 um2. The final drop
adds about 8% of logic, which gives about 50.5%. The plan sized the core
for 48% and 52% with an estimate of 16,000 um2 at the base. Both revisions
stay inside the floorplan check's band of 48 +-5%.

Rules after freeze
------------------

A change to the RTL needs a reason from a report, a review or a failing
test, named in its commit and in a run record. Outline, pins, macro
placement and power grid do not change for either revision.
