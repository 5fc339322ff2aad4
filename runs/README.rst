Runs
====

One row per flow run that decided something. Slack is setup at SS in
``func`` from OpenSTA on the stage's database with ``flow/func.sdc``. Hold
is not given before a clock tree exists, and overflow and DRC counts not
before routing.

=======  =========  ===============  =========  ==========  ====  ========  ===  ==========================
run      commit     stage reached    WNS (ps)   TNS (ns)    hold  overflow  DRC  area
=======  =========  ===============  =========  ==========  ====  ========  ===  ==========================
trial    155ff81    detailed place   -391       -408        --    --        --   119,643 cells, 15,798 um2
base     0826172    detailed place   -16.3      -0.077      --    --        --   108,128 cells, 15,133 um2
ci       05b4bde    detailed place   -6.5       --          --    --        --   101,530 cells, 14,739 um2
ci       05b4bde    global route     -0.3       -0.0003     --    0         --   119,086 cells
ci       b7cf92b    detailed place   -7.4       -0.034      --    --        --   101,679 cells, 14,687 um2
=======  =========  ===============  =========  ==========  ====  ========  ===  ==========================

The 05b4bde rows come from the flow's own reports (flow SDC with the scan
enable free for hold repair, estimated parasitics); the other rows from
OpenSTA with ``flow/func.sdc``. Hold after the clock tree of 05b4bde
reached +9.6 ps in the repair at global route, which had not finished, so
the table gives no hold figure.

Records:

- ``r01_trial_synthesis.rst``: cells per unit and the lane count
- ``r02_trial_placement.rst``: the first placement and the paths that
  sent the fixes into the RTL
- ``r03_placement.rst``: placement after those fixes
- ``r04_clock_tree.rst``: the first clock tree and global route
- ``r05_own_checks.rst``: the own checks on bad inputs
