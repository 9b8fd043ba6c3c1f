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

Run g: detours in the lane's columns
------------------------------------

To find the cause we routed run f's tree again on a copy with the stage's own settings, which gave
exactly run f's route (1,770,182 um, 12 extra iterations, -1,174.5 ps at SS). For every net we then
compared the length of the router's segments with the net's pin box, and the Elmore delay on the routed
parasitics with that on the placement estimate. The wire as a whole is 1.23 times the pin boxes, but a
tail of nets takes long detours::

    nets routed 172382, routed length 1411639 um, pin HPWL 1151777 um, ratio 1.226
    nets with route/HPWL > 2 (route > 5 um): 883, excess 86847 um
    nets with route/HPWL > 3 (route > 5 um): 247, excess 35618 um
    nets with route/HPWL > 5 (route > 5 um): 63, excess 9786 um

These nets carry the lost timing. Of the 404 signal nets whose delay grew by more than 50 ps, 392 lie
in the lane's band east of the SRAMs and 315 are at least twice as tall as wide. Their routes leave
their pin boxes by 12.5 mm sideways and 4.7 mm north or south in all. The OA21 net of the worst path
(``_036951_``, pin box 3.5 by 37.3 um) was routed 380 um, out to x = 166 um and 269 um, which gives its
69.9 fF. The other large losses are gain nets of 16 to 40 loads that span the band, routed two to
three times their pin box, mostly on M2 and M3, with their far loads at the end of a chain.

The detours come from the band's vertical capacity. A bit-sliced column wires mostly north to south
(carries, partial products and controls spread over the 16 slices), and the band's cells cover 72% of
its area (87 to 99% around the tracking file and FIFO columns, x = 220 to 250 um), against the placer's
density of 62%. The pin boxes alone ask for 25 to 37 vertical tracks per gcell in the eastern columns.
After routing, the band (x = 110 to 265 um, y = 70 to 140 um) used 18 to 20 of the 21 to 23 vertical
tracks per gcell that M3, M5 and M7 leave after the quarter's adjustment, and 9 of about 26 horizontal
ones. M7 has lost two fifths of its tracks to the bundles and the supply straps, and all eleven
overflows left in run f lie where M7 is missing (the edge of bundle 18 at x = 225.3 um, the supply
pairs at x = 221.2 and 233.5 um). To clear the overflow, the router pushes nets sideways into any
column that still has a free vertical track.

The hold misses have the same cause. The gated clock trunks of the tracking file's 24 entries run
north to south inside bundle 18 (x = 225.3 to 229.4 um), where the only vertical clock layer is M5 and
the tree's non-default rule doubles their spacing. They were routed up to 350 um, and 23 clock nets
gained more than 50 ps. The trunk of entry 3 took 202 ps at FF and set the -164.8 ps hold miss of the
trial without pin access.

We ruled out the following:

- Parasitics. ``estimate_parasitics -global_routing`` uses the layer and via resistances that the
  platform's ``setRC.tcl`` sets (the routed SPEF holds the 17.2 ohm cuts of V1 to V3). The routed layer
  mix averages 32.6 ohm/um, the same as the 32.3 ohm/um of the placement estimate.
- Pin access. Routed without it, the result was the same (12 extra iterations, 1,741,934 um,
  -1,403.2 ps, with other nets as victims).
- ``-critical_nets_percentage 10`` alone. It gave the same route to the micron.

Fix
---

Commit 5483be7 routes the tenth of the nets with the worst slack resistance-aware (slack from the
placement estimate), and keeps a tenth of M5 and M7 instead of a quarter. Each half was tried alone on
the database with pin access. The lower adjustment cuts the nets beyond three times their pin box from
247 to 46, but critical and clock nets are still among them. The resistance-aware route keeps the
critical nets and every clock net off the detours, and moves wire up to M7 (28% of it used against 12%).
Both together give the fewest detours, the fewest extra iterations and the best slack.

===========================  ===========  ===========  ===========  ===========  ===========
figure                       run f again  adjustment   resistance   both, no     run g
                                                       aware        pin access
===========================  ===========  ===========  ===========  ===========  ===========
M5 and M7 adjustment         0.25         0.10         0.25         0.10         0.10
resistance-aware             no           no           yes          yes          yes
extra iterations             12           10           12           10           9
wire length (GRT-0018)       1,770,182    1,672,965    1,703,932    1,646,893    1,648,118
nets over 3 x pin box        247          46           109          10
setup WNS SS                 -1,174.5 ps  -638.0 ps    -145.4 ps    -132.6 ps    -126.5 ps
setup TNS SS                 -849,758 ps  -208,665 ps  -22,518 ps   -22,208 ps   -19,833 ps
setup WNS FF                 -742.4 ps    -256.6 ps    164.5 ps     209.0 ps     205.7 ps
hold WNS SS                  -155.5 ps    -186.3 ps    4.4 ps       5.2 ps       7.8 ps
hold WNS FF                  -162.4 ps    -185.3 ps    -5.9 ps      -5.2 ps      -2.6 ps
router time                  13.6 min     7.7 min      24.5 min     17.9 min     16.6 min
===========================  ===========  ===========  ===========  ===========  ===========

Run g is ``flow/global_route.tcl`` at 5483be7 on run f's tree, 4 threads, with another routing job
beside it. Pin access took 35 minutes. Before repair it timed at 20 ps from the clock tree's figure
(-106.5 ps, TNS -9.0 ns), on the same path from the normalization's subcarrier register into the
correction register, and ``repair_design`` found 21 slew violations where run f had 336::

    7_grt_routed ss: setup WNS -126.5 ps, TNS -19833.1 ps; hold WNS 7.8 ps, TNS 0.0 ps
    7_grt_routed ff: setup WNS 205.7 ps, TNS 0.0 ps; hold WNS -2.6 ps, TNS -7.8 ps
    [INFO RSZ-0034] Found 21 slew violations.
    [INFO RSZ-0038] Inserted 25 buffers in 21 nets.

Placement should still give the band more room. It is placed without routability mode, the lane's
columns run at 72% against the placer's target of 62%, and the router needed 9 extra iterations even
with the fix.

Not checked: detailed routing with a tenth of M5 and M7 kept (its DRC count and run time), and the
trials' figures with other jobs on the machine, which lengthen their times.
