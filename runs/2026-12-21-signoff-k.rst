Full run k, 2026-12-21
======================

Run k is ``make signoff ROUTE_ITERATIONS=1`` on a clean clone of 8146927 with an empty build folder,
8 threads, on the outline derived from run j (``doc/floorplan.rst``: a core of 5,060 sites by 776 rows,
273.24 x 209.52 um, in a die of 23 bundle periods). The global route stage was stopped once and the
clone moved to d619ca4, whose one change is that stage's timing repair (below); make kept every
earlier stage. The detailed router ran one pass, so that the run reaches GDS and sign-off in one
session: the route is known to be dirty.

Stages
------

=============  =========  ===================================  ==============  ==================
stage          time       setup WNS / TNS at SS                hold SS / FF    cells, area
=============  =========  ===================================  ==============  ==================
1_synth        184 s                                                           142,339, 18,422.7 um2
5_place        1,788 s    +0.1 ps / 0.0 ps                                     159,758, 23,152.4 um2
6_cts          1,407 s    -12.3 ps / -37.9 ps                  +11.2 / +0.6    172,953, 24,697.7 um2
7_grt          3,770 s    -28.1 ps / -3,156.3 ps               -17.8 / -25.2   173,249, 24,721.1 um2
=============  =========  ===================================  ==============  ==================

The placement and tree stages ran beside a CI run of the same commit (8 threads each on 15 cores), so
their times are longer than alone; the same stages alone took 1,561 s and 738 s on an earlier clone of
3117cf6, with the same figures to the cell. The placement holds 52% of the new core (``Design area
29668 um^2 52% utilization``), against 55.3% in the old one.

Clock trees
-----------

``make check-clocks`` on the tree stage's database passes, with the balance of a08004d now in the
flow::

    clk_core ss: 17392 flops and 9 SRAMs, insertion min 391.2, mean 434.6, max 465.2 ps, skew 74.0 ps
    clk_core ff: 17392 flops and 9 SRAMs, insertion min 242.0, mean 271.2, max 302.4 ps, skew 60.4 ps
    clk_cfg ss: 568 flops and 0 SRAMs, insertion min 436.4, mean 441.3, max 446.0 ps, skew 9.6 ps
    clk_cfg ff: 568 flops and 0 SRAMs, insertion min 268.3, mean 271.6, max 275.2 ps, skew 6.9 ps
    balance ss: clk_cfg mean 441.3 ps, clk_core mean 434.6 ps, +6.7 ps, bound 12.7 ps
    balance ff: clk_cfg mean 271.6 ps, clk_core mean 271.2 ps, +0.4 ps, bound 7.3 ps
    clock check: PASS, build/checks/clocks/design.odb

After global route the stage reads clk_cfg +11.8 ps from clk_core at SS (448.8 against 437.0 ps) and
+4.6 ps at FF (276.1 against 271.5 ps).

Global route
------------

The new outline routed with no overflow after 3 extra iterations (run j needed 9), 1,633,143 um of
wire, in 9 minutes 54 s. M3 is the fullest layer at 44.2%, M5 and M7 at 22.7% and 19.2% of what the
adjustments leave them. On the routed parasitics, before repair::

    7_grt_routed ss: setup WNS -29.5 ps, TNS -2652.9 ps; hold WNS -0.2 ps, TNS -0.4 ps
    7_grt_routed ff: setup WNS 210.8 ps, TNS 0.0 ps; hold WNS -8.3 ps, TNS -118.8 ps

The first attempt (flow of 8146927) repaired setup on the routed parasitics. After ``repair_design``
it read -36.2 ps over 397 endpoints, and then ran 70 minutes without printing a single iteration: a
stack sample showed every move waiting on the global router's incremental 3D maze
(``EstimateParasitics::updateParasitics`` -> ``GlobalRouter::updateDirtyRoutes`` ->
``FastRouteCore::mazeRouteMSMDOrder3D``). Run j's same step had finished within its 3,634 s stage.
d619ca4 moves timing repair to placement parasitics inside an incremental route. That repair took
minutes::

    0* |  0 |   0 | 0 | 0 |  0 | +0.0% | -19.770 | -29134.0 | -327.1 | 88 | u_input.element\[41\]/D
 final |  3 | 222 | 8 | 0 | 30 | +0.0% |  -0.323 | -29035.9 |   -0.3 |  2 | u_frontend.cov_write_data\[62\]/D
    [INFO RSZ-0032] Inserted 283 hold buffers.

but on the routed parasitics it left setup where it was and hold worse at both corners::

    7_grt ss: setup WNS -28.1 ps, TNS -3156.3 ps; hold WNS -17.8 ps, TNS -87.5 ps
    7_grt ff: setup WNS 212.9 ps, TNS 0.0 ps; hold WNS -25.2 ps, TNS -1001.9 ps

The placement estimate does not see the routed hold misses, and the legalization after the repair
moved cells (559 um in total, 2.7 um at most) whose clock and data nets were then routed again. The
step does not converge to the routed view either way: repair on routed parasitics is too slow at this
size, and repair on placement parasitics misses it.

Placement picture
-----------------

The tree stage's database (``scripts/layout_picture.tcl``) shows the cells packed into the west part and
the lane's band. The south-east part of the core, below the band and east of the south SRAM row, about
a fifth of the core, holds almost no cells, so the 52% of the whole core is well above that in the
part that is used. The placer leaves it empty because nothing there connects to the fixed slice
columns or the SRAM pins; a soft blockage or a shorter core would make the density the plan assumed.

Detailed route
--------------

One pass (``ROUTE_ITERATIONS=1``) started at 14:50 after 10 minutes of pin access. It ran faster than
run j's first pass at the start and slower at the end, where it used all 47 GB and went into the swap
file::

    Completing 40% with 16440 violations.
    elapsed time = 00:17:04, memory = 37870.32 (MB).
    Completing 90% with 40207 violations.
    elapsed time = 01:09:24, memory = 47089.94 (MB).
