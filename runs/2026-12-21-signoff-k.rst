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

The tree stage's database, drawn by ``scripts/layout_picture.tcl`` (``runs/uleq_placement.png``), shows
the cells packed into the west part and the lane's band. The south-east part of the core, below the band
and east of the south SRAM row, about a tenth of the core, holds almost no cells, so the part that is
used is denser than the 52% that the placer reports over the whole core. The placer leaves it empty,
presumably because nothing there connects to the fixed slice columns or the SRAM pins; a soft blockage
or a shorter core would give the density that the plan assumed.

Detailed route
--------------

One pass (``ROUTE_ITERATIONS=1``) ran from 14:49, after pin access, for 1 hour 41 minutes. It ran
faster than run j's first pass at the start and slower at the end, where it used all 47 GB and went
into the swap file (up to 7 GB), and it ended with about as many violations as run j's::

    Completing 40% with 16440 violations.
    elapsed time = 00:17:04, memory = 37870.32 (MB).
    Completing 90% with 40207 violations.
    elapsed time = 01:09:24, memory = 47089.94 (MB).
    [INFO DRT-0199]   Number of violations = 56852.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      0      0      0      0      1      0      0      0      0      0      1
    CutSpcTbl            0      0      0      0    629      0   2528      0   1056      0   1802      0
    EOL                  0   1018      0    291      0    785      0    597      0    288      0    112
    Metal Spacing       93    577      0   2107      0    938      0   1803      0   1456      0   1148
    Recheck             17   2196      0   2317      0   2680      0   2324      0   1256      0    275
    Short                0   1340     59    637     38    781    252   2733    216   2226    209   2476
    eolKeepOut           0   7566      0   1045      0   3799      0   3402      0   1361      0    417
    [INFO DRT-0267] cpu time = 12:49:32, elapsed time = 01:40:53, memory = 45385.07 (MB), peak = 47778.61 (MB)

The new outline did not lower the first pass's count (run j: 57,878): the violations follow the cells
and nets, which are the same, and the south-east tenth of the core holds none of them.

The router then went on (``[INFO DRT-0195] Start 1st optimization iteration.``): with
``-droute_end_iter 1`` it runs pass 1 as well. A second pass needs another 60 to 100 minutes at this
memory, and the final stage, the views and a whole sign-off run about another hour and a half, more
than was left of the session, so the run was stopped at the start of pass 1 and the route stage wrote no
database. 5a5f726 passes ``ROUTE_ITERATIONS - 1`` to the router.

Not reached: the fill, the final stage (extraction, SPEF, netlist), the GDS, the views, ``signoff run``
whole, and the project's checks on a final database (scan flush, slices, Vt share, scan structure, clock
trees and M7 routes on the final netlist). ``signoff/pending`` keeps every check that needs them open.

Diagnosis
---------

- Setup and hold after global route: the repair on routed parasitics does not finish at this size, and
  the repair on placement parasitics leaves -28.1 ps at SS and -25.2 ps of hold at FF. Both come from
  the same cause as the memory: 173,249 cells and nets, 3.3 times the specification's estimate.
- Detailed route: 56,852 violations after the first pass, on M2 to M7, shorts mostly on M5 to M7 as in
  run j; eolKeepOut on M2 is the largest single class (7,566).
- Density: the south-east tenth of the core is empty, so the used part is denser than the 52% that the
  placer reports.

Next
----

- Route with ``ROUTE_ITERATIONS=1`` on 5a5f726, which should stop after pass 0 and reach the GDS and a
  whole sign-off run in about five hours from a clean checkout (run k's stage times and an hour for sign-off).
- Hold repair on extracted parasitics after detailed routing, as an ECO stage with an incremental
  route, in place of the global-route repair that does not converge.
- Fill the empty south-east part of the core, or shorten the core there, and read the first pass's
  violations by region from ``8_route_drc.rpt``.
