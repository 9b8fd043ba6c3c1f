Detailed route t, 2026-12-23
============================

Run t is the route stage, ``flow/detail_route.tcl`` with ``ROUTE_ITERATIONS=64`` (8 threads), on run
s's global route database (ab7f450, ``runs/2026-12-23-wire-model-s.rst``), in a clone of 20ff6c2,
whose flow differs from ab7f450's only in records. It is the first route of this design that ran
beyond one pass. Runs u and w and a CI run shared the machine with it for most of its first three
passes, so its times are upper bounds.

==============================  ===========  =============  ===========
pass                            time         violations     peak
==============================  ===========  =============  ===========
pin access                      7 min 08 s                  1.8 GB
0                               52 min 00 s  48,567         38.2 GB
1                               83 min 04 s  5,414          39.8 GB
2                               60 min 51 s  3,913          39.8 GB
3                               30 min 57 s  105            39.8 GB
4                               8 min 34 s   5              39.8 GB
5 (guide tiles)                 17 min 03 s  5              39.8 GB
6 (stubborn tiles)              16 min 11 s  0              39.8 GB
==============================  ===========  =============  ===========

The resident size peaked at 39.8 GB during pass 1 and 1.2 GB of the process stood in the swap file
while runs u and w were running beside it. Pass 0's count is close to run o1's (49,246) on run o's older
tree and wire model. After pass 4 the five violations left are all on M3, four metal spacing and one
short, and pass 5 spent 15 of its 17 minutes on one worker.

Pass 6 removed them, and the stage then placed the fillers and wrote its database: 1,483,162 um of
wire and 2,004,830 vias, 4 h 38 min for the whole stage (4 h 29 min in the router), 39.8 GB at its
peak by ``/usr/bin/time``. This is the first clean detailed route of the full-size block.

==========================================  =====================================
check on ``8_route.odb``                    result
==========================================  =====================================
router's count after pass 6                 0 violations
``make check-m7-routes``                    PASS: 126,906 shapes on M7, none in a bundle
``make check-slices``                       PASS: 9,863 lane registers on their sites
==========================================  =====================================

The 294 shapes that run o1 left in the M7 bundles after one pass were a mark of the unfinished route:
with the bundles as obstructions, the later passes moved every signal out of them.

Extraction and the flow's estimate
----------------------------------

The ECO stage's extraction session took 84 s and 1.2 GB. On the extraction, before the ECO's repair:

==================================  ======================  ======================
figure at SS                        global route estimate   extraction of run t
==================================  ======================  ======================
setup WNS / TNS                     -74.0 / -27,386.0 ps    -78.2 / -17,953.0 ps
hold WNS at SS / FF                 -2.4 / -6.9 ps          -23.2 / -6.9 ps
slew violations                     0                       13
==================================  ======================  ======================

With the platform's wire model, run o's estimate read -45.7 ps and o1's extraction of a one-pass route
-90.5 ps. With
the fitted model (ab7f450) the estimate now lies 4.2 ps from the extraction on the worst path, and
is pessimistic on the total.

ECO stage
---------

The ECO stage's repair session then ran on the route and its extraction (``flow/eco.tcl``, 8 threads),
the first time on a clean route:

=======================================  ==================  ==================
figure                                   on the extraction   after repair
=======================================  ==================  ==================
setup at SS, WNS / TNS                   -78.2 / -17,953.0   -77.0 / -12,479.6
setup endpoints failing                  1,035               823
hold at SS, WNS                          -23.2 ps            +10.0 ps
slew / capacitance violations            13 / 0              repaired
=======================================  ==================  ==================

The figures after repair are the resizer's, on the extraction with the changed nets estimated from
placement. Hold needed four buffers, on scan paths into SI pins (the worst
``u_lane.u_head.rank_g[4].head_sample_q[50]/SI``). Setup repair added 321 buffers, resized 780
cells (597 of them to another threshold voltage) and moved the worst path by 1.2 ps only: it is the
combining multiplier's partial sums (``u_lane.u_combine.u_combine.term_g[0].slot_g[0]...
partial_sum_q[19]``). As with the normaliser's multiplier in run w
(``runs/2026-12-23-clock-gates-u-w.rst``), the flops stand up a slice column and the logic lower
down: in this route the cones of bits 11, 16 and 21 have their median cell at y = 53.7, 59.7 and
64.3 um, against flops at y = 84.2, 107.5 and 123.4 um. In all 686
cells were added, 590 resized (102 to other pin shapes), 68 removed and 49 moved, and 2,016 nets lost
their wires for the incremental route.

The incremental detailed route then started its first pass over the whole die, as on run o1's
dirty route, although this route was clean and only 2,016 nets had lost their wires::

    Completing 10% with 0 violations.
    elapsed time = 00:02:30, memory = 22635.66 (MB).
    Completing 20% with 0 violations.
    elapsed time = 00:08:10, memory = 38536.37 (MB).
    Completing 30% with 3654 violations.
    elapsed time = 00:14:20, memory = 44016.76 (MB).

At that rate the ECO route costs about as much as a route stage's first pass. At 44 GB it was near
the machine's memory and was stopped there, so the ECO stage has written no database, and its route,
extraction and checks are not measured. Why the router works on every region for a few thousand
changed nets has not been found; the next thing to read is which of its workers find no changed net
and still route.

Sign-off routing check
----------------------

``signoff run signoff/uleq.toml --only routing`` on the route stage's database (``-D stages`` pointing
to a folder with it as ``9_final.odb``, 2 jobs) took 1,034 s. All six rule items passed; the check
failed only because ``signoff/pending`` still holds a row for routing, with nothing failing under it::

    FAIL  routing      6 of 7 items passed, 1034 s
            fail pending/*: nothing fails under the pending row uleq:routing: remove the row
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The row stays, with run t's figures added, since the flow's ECO stage, which re-routes after run t's
point in ``make signoff``, has not been shown to leave a clean route.

Not run
-------

- The ECO stage's route, extraction and checks on run t (stopped as above).
- The final stage, GDS, views and the other sign-off checks on run t's database.
- A route of run w's tree, which the flow now builds (``runs/2026-12-23-clock-gates-u-w.rst``).
