Global route, 2026-12-20
========================

Two runs of ``flow/global_route.tcl``, both on trial copies and both stopped before the stage wrote its
database. Signals are routed on M2 to M7 and clocks on M4 to M7, with every layer's capacity reduced
by a quarter and the floorplan's M7 bundles in place as obstructions.

Run a: before the tree
----------------------

To try the script early, it ran on the first-placement run b database, which has no clock tree, and was
stopped once routing had ended. There was no overflow, and half of M3 was in use::

    M2             1163425        448809           38.58%             0 /  0 /  0
    M3             1592299        831024           52.19%             0 /  0 /  0
    M7              550484         34623            6.29%             0 /  0 /  0
    Total          6626735       1981616           29.90%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1391926 um
    [INFO GRT-0303] Global routing runtime = 00:01:18

Pin access took 16 minutes before routing began.

Run f: after the tree
---------------------

On clock tree run f's database (172,955 cells) the router needed 12 extra iterations and 13.6 minutes
to clear its overflow, after 25 minutes of pin access::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 12/50
    M2             1277187        571698           44.76%             0 /  0 /  0
    M3             1739123        943811           54.27%             0 /  0 /  0
    M7              595811         73951           12.41%             0 /  0 /  0
    Total          7218257       2511454           34.79%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1770182 um

The average wire per net is the same as in run a (10.3 um against 10.2 um), but timing on the routed
parasitics fell far below that of the placement estimate::

    6_cts ss: setup WNS -106.5 ps, TNS -9046.4 ps
    7_grt_routed ss: setup WNS -1174.5 ps, TNS -849758.4 ps; hold WNS -155.5 ps, TNS -29948.4 ps
    7_grt_routed ff: setup WNS -742.4 ps, TNS -278613.7 ps; hold WNS -162.4 ps, TNS -85828.5 ps

On the worst path an OA21 gate on a control net of the correction stage drives 69.9 fF (about 400 um of
wire) with a 284 ps slew, and the next gain buffer adds 595 ps. The clock is slower too. The leaf that
launches the path arrives at 536 ps, where the tree stage estimated 400 to 460 ps for nearly every flop.
``repair_design`` then fixed 336 slew and 8 capacitance violations with 508 buffers, and the
incremental route after it left eleven single-track overflows, all vertical, in the lane's tracking
file and output FIFO columns (x 221 to 234 um, y 87 to 96 um), where their per-entry clock gates and the
middle slices' control registers meet::

    violation type: Vertical congestion
        srcs: ... net:clknet_2_0__leaf_u_lane.u_tracking.entry_g\[8\].gated_clock ...
        comment: capacity:22 usage:23 overflow:1
        bbox = (225.1500, 88.9200) - (225.7200, 89.4900) on Layer -

Setup repair started from -1035.6 ps with 3,827 failing endpoints. The run was stopped there, after 64
minutes, since it could not come near the -50 ps that detailed routing needs. We have not yet found out
which nets take the long routes, nor whether the clock nets' layers (M4 to M7, estimated on M5 before)
explain the slower tree.

========================  ============  ============
figure                    run a         run f
========================  ============  ============
database                  placement b   clock tree f
routed nets               136,813       172,382
overflow after routing    0             0
extra iterations          2             12
wire length               1,391,926 um  1,770,182 um
M3 usage                  52.2%         54.3%
setup WNS SS, routed                    -1,174.5 ps
setup WNS SS, repaired                  not reached
========================  ============  ============

Not run: antenna check, incremental repair of timing and the stage's database.
