Detailed route trials o and o1, 2026-12-22/23
=============================================

Run l's one detailed routing pass took 1 h 54 min and 47.7 GB, with 5 GB in a swap file, on a machine of
48 GB. These runs route the committed flow again after the band density work (runs n), find what holds
the router's memory, and compare the flow's parasitic estimate with an extraction of the route.

=====  ========================================================================================
run    what
=====  ========================================================================================
o      ``make grt`` on a clean clone of 2a43591 (8 threads), then ``make route ROUTE_ITERATIONS=3``;
       the route was stopped during its first pass
o1     o's global route database with the M1 to M2 rail cuts thinned by a script to one every
       1.08 um, the vias that 403ddb8's floorplan now writes; ``flow/detail_route.tcl`` with
       ``ROUTE_ITERATIONS=1`` (8 threads), then the extraction session of the ECO stage
=====  ========================================================================================

Run o to global route
---------------------

Run o repeated run n4 to the last digit: WNS +0.4 ps and 160,475 cells after placement, -47.1 ps (TNS
-4,228.7 ps) with 1,736 hold buffers after the tree, and -45.7 ps (TNS -10,638.7 ps), hold +24.2 ps at
SS and -17.6 ps at FF, no overflow after 11 extra iterations after global route. Stage times and
peaks: synthesis 66 s and 0.65 GB, floorplan 103 s and 2.7 GB, placement 1,056 s and 3.5 GB, tree
1,447 s and 3.6 GB, global route 2,505 s and 5.9 GB.

Router memory
-------------

Run o's router spent 10 min 36 s on pin access at 1.8 GB and then grew by about 2.6 GB a minute in its
first pass::

    Completing 10% with 0 violations.
    elapsed time = 00:02:29, memory = 15699.98 (MB).
    Completing 20% with 0 violations.
    elapsed time = 00:06:13, memory = 31933.82 (MB).

It was stopped there, as it would have reached the machine's memory well before the end of the pass.
Its region query held far more V1 cuts than any other layer::

    [INFO DRT-0033] M1 shape region query size = 3414688.
    [INFO DRT-0033] V1 shape region query size = 5463290.
    [INFO DRT-0033] M2 shape region query size = 171409.

Nearly all of them are the power grid's. pdngen joins the M1 and M2 rails of every row with one via
array along the whole overlap, 4,516 cuts of 18 nm at a pitch of 36 nm per 162.6 um of rail. Each of
the router's workers holds the shapes of its region for its design rule checks, so we took the cuts
for the cause and tested that in run o1.

Run o1 routed the same database with the arrays rewritten to one cut every 1.08 um (151 cuts per
array, 1,062 nm apart), which is exactly what pdngen writes with ``-cut_pitch 1.08`` (checked on the
floorplan of 403ddb8). The region query then held 458,669 V1 shapes.

==========================  ==================  ==================
figure                      o (stock cuts)      o1 (1.08 um)
==========================  ==================  ==================
pin access                  10 min 36 s         11 min 28 s
memory at 10% of pass 0     15.7 GB             10.9 GB
memory at 20% of pass 0     31.9 GB             20.2 GB
pass 0                      stopped             57 min 42 s
peak                                            38.8 GB
violations after pass 0                         49,246
wire                                            1,486,668 um
==========================  ==================  ==================

Run l's single pass, on the earlier floorplan with cells filling 84% of the densest square, took 1 h
54 min and 47.7 GB for 56,852 violations. The sparse cuts are in the flow from 403ddb8. Between two cuts
the M1 rail carries at most a few microamperes, so its drop stays below 0.1 mV
(``doc/floorplan.rst``). The IR drop of the sign-off run has not been rerun on the new grid yet.

Violations after o1's first pass
--------------------------------

Of the 44,984 markers with a box in the router's report, the densest 40 um square (x 200 to 240, y 80
to 120 um) holds 3,688 (8%) and the densest four 25%; run l had 36% in four squares. By layer the most
are on M5 (9,878), M2 (9,300) and M4 (6,962). The report lists at most 10,000 markers of one type, and
two types reached that (Lef58EolKeepOut, Recheck).

``make check-slices`` passes (9,863 lane registers on their sites). ``make check-m7-routes`` fails with
294 shapes in the bundles after the one pass, clock nets among them (for example
``clknet_3_3__leaf_u_lane.u_weights.symbol_g[9].gated_clock`` has vias on M7 in bundle 11). The global
route keeps clocks on M4 to M6 and signals off the bundles; these shapes are the detailed router's
own, and whether further passes take them out has not been run.

Estimate against extraction
---------------------------

The ECO stage's extraction session wrote the SPEF of o1's route in 81 s. Timed on it, setup at SS is
-90.5 ps (TNS -24,253.5 ps, 1,108 endpoints) against -45.7 ps on run o's global route estimate, and
hold at FF -12.2 ps.

Endpoints with less than 60 ps of slack in either view (2,850 in both): slack fell by 6.2 ps on
average, arrival by 7.7 ps and required time by 13.9 ps, but by up to 114 ps on the lane's partial
sums behind the half-rate operand selects. On the worst, ``u_lane.u_normalize.u_step.partial_sum_q[15]``,
single-fanout nets drive long wires into large gain buffers: an ``SDFHx1`` output into 7.9 fF at 87.6
ps of slew, an ``XNOR2x1`` into 16.1 fF at 121 ps, a ``NAND2x2`` into 17.1 fF at 115.8 ps.

``scripts/fit_layer_rc.py`` fits each routing layer's resistance and capacitance per um to every net
of 5 um or more (37,884 nets, 1,137,877 um), with each cut layer's via count beside the lengths::

    layer     length um   C model     C fit  ratio   R model     R fit  ratio
    M2            82964    0.1845    0.1551   0.84     46.23     29.72   0.64
    M3           220167    0.1540    0.1503   0.98     36.33     31.28   0.86
    M4           143485    0.1894    0.1691   0.89     20.31     18.03   0.89
    M5           257893    0.1716    0.2081   1.21     19.30     18.99   0.98
    M6           215420    0.1761    0.1918   1.09     11.86     11.87   1.00
    M7           217948    0.1470    0.2432   1.65     12.53     12.51   1.00
    total wire capacitance: extracted 219017 fF, model 190630 fF, ratio 1.149
    per um of routed wire, vias included: 35.57 ohm, 0.1925 fF

The vias fitted within 5% of the platform's values. The platform's capacitances, correlated on
smaller designs, are 15% low over this block and 40% low on M7, where two thirds of the tracks lie
between the bundles and run full. From ab7f450 the flow's wire model takes the fitted values for every
layer and for the placement estimate (``flow/settings.tcl``), and estimates clock wires on M4 to M6
in every stage (before, M5 alone outside the tree stage). Run s judges it.

ECO stage on o1
---------------

The ECO stage's repair session (``flow/eco.tcl`` of 2a43591, ``ROUTE_ITERATIONS=3``) then ran on o1's
route and its extraction, the first time on a detailed route:

=======================================  ==================  ==================
figure                                   on the extraction   after repair
=======================================  ==================  ==================
setup at SS, WNS / TNS                   -90.5 / -24,253.5   -59.9, 511 endpoints
hold at FF, WNS                          -12.2 ps            +10.0 ps
slew violations                          47                  0
=======================================  ==================  ==================

The figures after repair are the resizer's, on the extraction with the changed nets estimated from
placement. The repair added 508 cells (224 hold buffers), resized 1,593 (108 to other pin shapes),
removed 30 and moved 37, and 1,763 nets lost their wires. The incremental detailed route then started
a first pass over the whole die, not only over the changed nets, on a database that still held o1's
49,246 violations, and it reached 38.9 GB after a fifth of that pass (10 min 19 s), against 20.2
GB in o1's own pass. It also named four unchanged flop inputs without an access point (DRT-1231, for
example ``u_frontend.descramble_position[23]/D``), next to cells that the repair had placed. It was
stopped there, to keep the machine's memory for CI and run s. The ECO stage was written for a clean route;
on this one its detailed route cost as much memory as a route stage.

Not run
-------

- Passes after the first on o1, a route to zero violations, and the ECO stage's route and extraction.
- The IR drop on the new rail cuts.
