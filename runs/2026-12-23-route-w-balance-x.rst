Route and ECO of run w, leaf balance x and y, 2026-12-23
=========================================================

Run w is the clock tree and global route of 3eae3e2 on run s's placement
(``runs/2026-12-23-clock-gates-u-w.rst``). This record adds its detailed route, the ECO stage on that
route, and two clock tree trials on the same placement. Every run shared the machine with others, so
times are upper bounds.

Detailed route of run w
-----------------------

``flow/detail_route.tcl`` with ``ROUTE_ITERATIONS=64`` at 8 threads, in a clone of 7838ffb, whose flow
equals 3eae3e2's. The process ran with jemalloc preloaded (``LD_PRELOAD``), to test whether the
router's 40 GB was allocator overhead.

==============================  ===========  =============  ===========
pass                            time         violations     peak
==============================  ===========  =============  ===========
pin access                      6 min 31 s                  1.6 GB
0                               23 min 03 s  34,711         36.3 GB
1                               28 min 45 s  3,735          37.0 GB
2                               13 min 14 s  2,265          37.0 GB
3                               4 min 02 s   37             37.0 GB
4, 5                            20 s         34, 15         37.0 GB
6                               3 min 46 s   0              37.0 GB
==============================  ===========  =============  ===========

The stage took 1 h 22 min (4,913 s) at 37.8 GB, against 4 h 38 min and 39.8 GB for run t on run s's
older tree. It wrote 1,965,053 vias. ``make check-m7-routes`` and ``make check-slices`` pass on
``8_route.odb``, and ``make check-clocks`` passes on the placement estimate (skew 70.3 ps at SS and
42.4 ps at FF).

The allocator is not the cause. Pass 0 again with the C library's allocator (same database and
threads, ``ROUTE_ITERATIONS=1``) gave the same 34,711 violations in 21 min 40 s at 37.8 GB, against
23 min 03 s at 36.3 GB with jemalloc. The flow keeps the C library's allocator. Run t's first pass had
48,567 violations and ran beside three other runs, and its passes 1 and 2 took 2.9 and 4.6 times as
long as run w's. Which share of the difference comes from the new tree and which from the load has
not been separated.

ECO stage on run w's route
--------------------------

The ECO stage now runs in three sessions (c0d7395). Extraction took 67 s at 1.3 GB and the repair
session 402 s at 6.4 GB. The repair's incremental global route first stopped with GRT-0116 (overflow
left by the changed nets' guides), and it now ends with ``-allow_congestion``. The route session
(``flow/eco_route.tcl``) ran eight passes::

    8_eco: pass 1 (incremental), 4597 violations      17 min 29 s
    8_eco: pass 2 (incremental), 146 violations       15 min 39 s
    8_eco: pass 3 (incremental), 66 violations        1 min 11 s
    8_eco: pass 4 (violations only), 2 violations
    ...
    8_eco: pass 8 (violations only), 0 violations

The session took 47.7 min, 6.5 of them in pin access, at 37.7 GB. The incremental passes still visit
every region, which keeps the peak at a full route's. ``signoff run --only routing`` on ``8_eco.odb``
passes all six rule items (784 s) and fails only on the pending row ``uleq:routing``, which is
removed. ``make check-slices`` and ``make check-m7-routes`` pass on it.

=========================  ===============  ===============  ===============
figure (extraction)        route            after repair     after the ECO
                                            (estimate)       route
=========================  ===============  ===============  ===============
setup WNS / TNS at SS      -48.2 / -4,484   -46.3 / -2,876   -59.9 / -2,882
hold WNS at SS / FF        -18.7 / -7.5     +20.0 / +10.0    +17.6 / +9.0
slew violations            53               0                92
=========================  ===============  ===============  ===============

The repair added 340 cells (229 hold buffers), resized 464 (28 to other pin shapes), removed 12 and
moved 14, and 893 nets were routed again. The extraction reads -48.2 ps where the global route's
estimate read -53.8 ps.

Three misses remain after the ECO route:

- Slew: 92 pins, all test-enable (SE) pins of the output FIFO's clock gate copies in the north flank,
  up to 401 ps against 320 ps. The repair fixed them on the placement estimate.
- Setup: -59.9 ps, worst from ``u_covariance.front_bank_q[5]`` to
  ``u_frontend.cov_write_data[15]`` through a 69-load inverter and a buffer that drives 29.8 fF. The
  ECO's share in it has not been traced.
- Clock balance: ``make check-clocks`` on the ECO database with its SPEF fails. On the extraction
  ``clk_core``'s mean insertion is 331.2 ps at SS (366.4 ps on the estimate) while ``clk_cfg`` stays
  at 369.0 ps, so ``clk_cfg`` is +37.8 ps at SS and +19.7 ps at FF from ``clk_core`` (bounds 13.4 and
  7.6 ps). The clock wire estimate is slow on ``clk_core``'s long trunk. ``clk_cfg``'s tree is mostly
  its root chain of cells, which the estimate gets right. The chain is balanced on the estimate in the
  tree stage and nothing balances it again on the extraction.

Leaf balance trials x and y
---------------------------

On run w's global route the worst paths launch from leaves clocked late and capture on early ones.
``u_lane.u_normalize.normalize_refined_q[13]`` to the normaliser's ``partial_sum_q[22]`` launched at
405.9 ps and captured at 344.1 ps (-53.8 ps), where the tree's mean is 364 ps. The leaf balance only
delayed early leaves and ended at -19.3 to +30.9 ps from the mean. Trial x gives a leaf of registers
alone that is more than 12 ps late a faster driver, first the SLVT twin of its clock gate copy or
buffer and then the next size up, in up to eight rounds (``flow/cts.tcl``). Trial y is x with setup
repair on every failing endpoint (``repair_tns_percent`` 100) in the tree and global route stages.
Both ran ``flow/cts.tcl`` and ``flow/global_route.tcl`` at 4 threads on run s's placement.

=======================================  ===================  ===================  ===================
figure                                   w                    x                    y
=======================================  ===================  ===================  ===================
leaf balance, clk_core from the mean     -19.3 / +30.9 ps     -15.0 / +16.6 ps     -15.0 / +16.6 ps
skew at SS / FF after the tree           71.6 / 43.6 ps       59.7 / 37.2 ps       59.7 / 37.2 ps
hold buffers in the tree stage           854                  790                  790
tree stage WNS / TNS at SS               -53.3 / -5,607.6     -53.9 / -6,365.4     -53.9 / -6,365.4
global route WNS / TNS at SS             -53.8 / -6,104.8     -41.0 / -6,351.5     -43.5 / -4,215.7
global route hold at SS / FF             -20.0 / -4.5 ps      -17.2 / -3.8 ps      -18.4 ps / n.r.
slew violations after global route       54                   52                   58
densest 40 um square after global route  69.5%                69.3%                69.3%
global route stage                       2,692 s, 5.7 GB      2,680 s, 5.8 GB      2,826 s, 5.8 GB
=======================================  ===================  ===================  ===================

(n.r.: not read.) At the tree stage x and y came out equal to the picosecond. At that stage the
repair on every endpoint ended where the repair on the worst fifth did, because the worst endpoint,
``u_doppler.u_datapath.weight[48]``, does not improve. At global route y cut TNS by a third, but its WNS
was 2.5 ps worse. The flow takes x (c0d7395) and keeps the fifth.

After x the worst paths at global route are the front end's lag product sums (-41.0 ps) and the
combining multiplier's partial sums. The normaliser's path left the top. On the Doppler weight path
(x's tree, placement parasitics) the launch clock arrives at 387.2 ps late and the capture at 332.6
ps early, and the clock reconvergence credit is 15.5 ps, since the two branches part at the root
buffer. Most of what remains of the tree's cost there is the 5% derate on 360 ps of unshared clock
path, not the leaves' balance.

Placement estimate against extraction
-------------------------------------

Run t's placement estimate and global route estimate (both written by ``estimate_parasitics
-spef_file``) were compared net by net with run t's extraction. The ratio is extracted over
estimated wire capacitance:

==============================  ==========  =================================  =====================
nets by extracted capacitance   nets        placement: median (5% to 95%)      global route: median
==============================  ==========  =================================  =====================
5 to 10 fF                      6,108       1.03 (0.76 to 1.32)                0.98
10 to 20 fF                     4,078       1.09 (0.76 to 1.38)                0.98
20 fF and more                  2,820       1.13 (0.87 to 1.33)                0.99
all nets                        166,716     1.008                              0.912
==============================  ==========  =================================  =====================

Over the block the placement estimate matches, but it is 9 to 13% low on long nets and spreads by
about a third either way. The global route estimate is within 2% on long nets. On run w, with its
global route's parasitics, the normaliser's path reads -53.8 ps, and on placement parasitics, which
the global route stage's timing repair uses, -10.9 ps, so that repair did not take it up. Its last
net reads 16.3 fF on the placement estimate and 20.1 fF on the global route.

Not run
-------

- The final stage, GDS, views and the sign-off checks other than routing, on run w.
- A detailed route of trial x's tree.
- A fix for the clock balance on the extraction, the flank's test-enable slew, or the setup after the
  ECO.
