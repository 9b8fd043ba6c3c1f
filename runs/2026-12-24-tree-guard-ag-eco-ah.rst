Tree trials af, ag, ai and ECO run ah, 2026-12-24
================================================

The machine and build folder of 2026-12-23 were still in place, so every run here starts from run ac's
databases (d5e6d68): trials af, ag and ai from its placement (``5_place.odb``), run ah from its
detailed route (``8_route.odb`` and its extraction ``8_route.spef``). The trials ran ``make cts`` or
``make grt`` in worktrees of 0338c58 with the changes named, at 8 threads, two at a time (16 threads
on 15 cores for about an hour). Run ah ran the ECO, final and GDS stages' commands as their make
recipes give them, at 8 threads, since the stamps of the earlier stages changed with the new files.

What run ac's final database showed
-----------------------------------

Read from run ac's final database and from sign-off's TT and SS timing tables of it
(``signoff run --only``, 2026-12-24 02:04):

- Clock slew. All 147 register clock pins over sign-off's 60 ps at TT are behind ICGx2 gate copies
  driving 14 to 17 registers (11 copies, boxes up to 2.7 x 31.6 um). Over all pins the SS slew is 1.36
  to 1.51 times the TT slew (median 1.46); the 147 pins are at 86.9 ps or more at SS.
- Test-enable slew. The worst pin, ``u_doppler.u_state_gate.u_cell_copy11/SE``, is one of 51 loads of
  ``net58871``, driven by ``load_slew58889`` (a ``BUFx24``) over a 61 x 31 um box with 38.9 fF of
  wire: the slew is the wire's, not the driver's. After run ac's global route 58 pins (all enable or
  test-enable pins of gate copies) were over the limit where the design repair on the routed
  parasitics had found 7 before the timing repair; after the detailed route 169; after the ECO route,
  which had repaired them on placement estimates with a 10% margin, 75.
- Setup. The ten worst paths on the final extraction (-33.7 ps) launch at
  ``u_lane.u_combine.u_control.valid_q[1]``, whose leaf ends in a ``leaf_delay`` buffer (+52.8 ps at
  SS), and are captured behind a gate copy of ``u_gate_partial`` at 294 ps against the clock's mean
  of 326 ps: 60 ps of late launch against early capture with the derates, of which the reconvergence
  credit gives back 13 ps. Four of the five worst register paths after global route have the same
  shape. Between the tree stage and the final database no gate copy changed its master, so the
  repair does not move these clocks; 3,779 of the 15,747 gated registers sit behind the SLVT copies
  that the tree stage's leaf balance chose for late leaves (192 ICGx2, 59 ICGx3, 19 ICGx4 and 13
  ICGx5).

Trials af, ag and ai: the tree stage
------------------------------------

- af: gate copies ICGx3 (``gate_group_master``), design repair with a 20% slew margin in the tree and
  global route stages, and a second design repair on the routed parasitics at the end of global route.
- ag: af and the leaf guard: an early leaf without port registers that lies within 40 ps of the mean
  is not delayed where its registers launch a path with less than 60 ps of setup slack at SS
  (``leaf_guard_slack``, ``leaf_guard_window``).
- ai: ICGx3 copies alone (``make cts`` only).

==================================  =====================  ====================  ====================  ====================
figure (SS unless named)            run ac (ICGx2)         af                    ag                    ai (ICGx3 only)
==================================  =====================  ====================  ====================  ====================
tree, before repair WNS / TNS       -324.2 / -61,516.3     -359.5 / -57,631.6    -330.2 / -37,743.5    n.r.
leaves held for setup, last round   (no guard)             (no guard)            41                    (no guard)
leaf spread after balance           -15.0 to +16.6 ps      -15.3 to +18.3 ps     -39.8 to +19.0 ps     -15.3 to +18.3 ps
tree stage WNS / TNS                -53.9 / -6,365.4       -55.3 / -15,677.3     -55.3 / -9,314.1      -54.8 / -15,266.6
hold buffers (tree stage)           790                    746                   751                   745
tree stage time, peak               2,384 s, 3.5 GB        1,870 s, 3.5 GB       1,832 s, 3.6 GB       2,098 s, 3.5 GB
global route before repair          -47.1 / -4,210.0       -65.3 / -12,037.1     -59.6 / -11,505.8     not run
global route WNS / TNS              -40.7 / -6,793.8       -56.6 / -12,002.9     -36.3 / -3,514.2      not run
hold after global route, SS / FF    -18.1 / -4.1           +2.1 / -0.2           -3.1 / -3.3           not run
slew violations after global route  58                     0                     0                     not run
overflow, wirelength                none, 1,711,106 um     none, 1,711,328 um    none, 1,710,445 um    not run
cells after global route            165,298                165,660               165,230               not run
global route time, peak             2,104 s, 5.7 GB        2,318 s, 5.7 GB       2,163 s, 5.7 GB       not run
==================================  =====================  ====================  ====================  ====================

(n.r.: not read.) ICGx3 copies alone (ai) keep the worst path but more than double the TNS after the
tree stage; why was not traced (a larger clock pin on each copy, and gated leaves whose delay changes
against the balance's window, are candidates). The slew margin and the second design repair leave no
slew violation after global route (af, ag). The guard brings the TNS back, and after the global
route's repair ag is better than run ac on every figure read: -36.3 ps against -40.7 ps, half the
TNS, hold -3.1 ps against -18.1 ps, no slew violation against 58. The guard widens the leaves' spread
to -39.8 ps, inside ``make check-clocks``' 94 ps skew window. d686e4a takes trial ag's settings into
the flow. A trial with ICGx2 copies and the guard, to tell whether ICGx3 costs setup after global
route too, was not run.

Run ah: the new ECO stage on run ac's route
-------------------------------------------

a056e1e adds two steps to the ECO stage before its repair, and moves the ECO's settings to
``flow/settings_eco.tcl``:

- Clock gate sizes: each gate copy whose registers see more than 80 ps of clock slew at SS on the
  extraction takes the next size of its Vt, twice at most. Run ah sized 44 copies (34 to
  ``ICGx3_ASAP7_75t_L``, 10 to ``ICGx3_ASAP7_75t_SL``), for example
  ``u_lane.u_normalize.gate_g[1].u_gate.u_cell`` from 94.6 to 66.0 ps (``8_eco_gates.txt``).
- Capture clock delay: each failing endpoint's leaf, worst first, gets a ``BUFx2`` in front of its
  driver; it stays where the delayed registers keep 10 ps of launch slack, hold stays above -10 ps,
  the leaf's clock stays within 40 ps after the mean (late arrivals at SS) and no register of the leaf
  is on a port path. Of 119 leaves, 118 were tried and 97 kept; 10 were taken out for launch slack and
  11 for the late bound (``8_eco_skew.txt``). A first test on the same route with a 25 ps bound kept
  27 of 80.
- The ECO's slew margin went from 10% to 20%.

=================================  =====================  =====================  =====================
figure (SS unless named)           route (run ac)         repaired, run ac       repaired, run ah
=================================  =====================  =====================  =====================
setup WNS / TNS                    -40.3 / -3,014.9 ps    -42.5 / -2,179.5 ps    -17.9 / -217.4 ps
hold WNS at SS / FF                -10.6 / -0.4 ps        +10.2 / +10.0 ps       +10.2 / +10.0 ps
clk_cfg - clk_core at SS / FF      +37.2 / +20.5 ps       +5.9 / -2.1 ps         +4.8 / -2.5 ps
slew violations                    169                    0                      0
=================================  =====================  =====================  =====================

The repaired columns are timed on the extraction with the changed nets estimated from placement. Run
ah's repair session took 558 s and 7.0 GB; it added 530 cells (311 of them hold buffers), resized 495
(52 to other pin shapes), removed 6 and moved 27, and 1,135 nets lost their wires. The ECO route
passes ran 6,446, 197, 85, then 1 for four passes and 0 violations after the eighth, in 3,200 s at
41.2 GB. Its closing summary then stopped (``key "50.968849" not known in dictionary``): the sizing
step had reused the name of the variable that holds the figures before repair, so the ECO table
``8_eco.txt`` of run ah was not written. The database and its SPEF had been written before;
``make check-slices`` and ``make check-m7-routes`` pass on it (9,863 sites, none beyond 1 um; no
shape in a bundle). 377d381 renames the variable.

The final stage (378 s, 6.5 GB) on run ah's ECO database:

==============================  ===========================  ===========================
figure                          run ac final                 run ah final
==============================  ===========================  ===========================
setup at SS, WNS / TNS          -33.7 / -1,556.2 ps          -12.3 / -244.0 ps
setup at FF                     +205.3 ps                    +202.2 ps
hold at SS / FF                 +9.1 / +9.0 ps               +3.0 / +5.7 ps
clk_core mean at SS / FF        326.5 / 209.9 ps             327.3 / 210.4 ps
clk_cfg mean at SS / FF         329.9 / 206.7 ps             329.9 / 206.7 ps
slew violations (flow, SS/FF)   75                           21
cells (with fill and taps)      1,076,640                    1,076,065
==============================  ===========================  ===========================

The worst paths of run ah: ``u_covariance.front_bank_q[5]`` to ``u_frontend.cov_write_data[60]``
(-12.3 ps, launch behind a leaf delay buffer, capture without a skew buffer), and
``u_lane.u_combine.u_control.valid_q[1]`` to the combining multiplier's partial sums (-11.8 ps) with a
skew buffer on the capture side. The 21 slew misses are test-enable pins of tracking entry and output
FIFO gate copies, up to 332.4 ps (run ac: 380.8 ps): the 20% margin on placement estimates still
left nets that the ECO had repaired up to 4% over after its route. Hold fell from +10 ps on the
estimates to +3.0 ps on the extraction.

Own checks on run ah's final database: ``make check-vt`` and ``make check-scan`` (16 chains, 18,028
flops) pass, ``make scan-flush`` passes (16 chains, 1,549 shift cycles, 0 failing, on ``9_final.v``),
and ``make check-density`` fails as on run ac (same placement): 8 squares above 65%, the densest 69.5%
at x 204.6, y 162.2 um. The GDS stage took 31 s.

Sign-off on run ah's final database (``signoff run --only slack,clocks,electrical,parasitics,corners
-j 1``, 2,797 s, beside run ag's detailed route; not a whole run)::

    OPEN  electrical   11 of 13 items passed, 1733 s
            fail slew/func/FF: 21 pins over; worst u_lane.u_tracking.entry_g[23].u_gate.u_cell_copy2/SE 0.3324 ns (at most 0.32)
            fail slew/shift/FF: 21 pins over; (the same pins)
    PASS  parasitics   3 of 3 items passed, 1736 s
    OPEN  slack        38 of 39 items passed, 1739 s
            fail setup/func/SS: -0.012289 ns (at least 0), u_covariance.front_bank_q[5]/QN to
            u_frontend.cov_write_data[60]/D; 49 of 38223 endpoints miss, by 0.244 ns in all
    PASS  corners      11 of 11 items passed, 1739 s
    FAIL  clocks       16 of 17 items passed, 2797 s
            fail pending/*: nothing fails under the pending row uleq:clocks: remove the row
    figures: period_ns=0.941 setup_slack_ns=-0.012289 hold_slack_ns=0.005698

Every item of the clocks check passes: clock slew at TT 56.2 ps against 60 ps in both modes (run ac:
68.4 ps, 147 pins over), and the port registers within 19.5 ps of the mean at SS against 47.05 ps. The
clocks check failed only because its pending row was still listed; the row ``uleq:clocks`` is removed.
Every hold item passes, the worst +5.7 ps. Electrical slew passes at SS and TT and misses at FF alone.

Sign-off's deck checks on run ah's final database and GDS (``signoff run --only routing,drc,lvs -j
1``, beside run ag's routes): lvs passes (7 of 7, 392 s), routing passes (6 of 6, 2,261 s), drc passes
(the kit's deck on 128 of 638 windows). ``make check-clocks`` with the final SPEF passes: ``clk_core``
skew 70.2 ps at SS and 47.4 ps at FF against 94.1 ps (run ac: 50.5 and 34.1 ps; the capture clock
delay's buffers widen it), ``clk_cfg`` +2.5 ps from ``clk_core`` at SS and -3.7 ps at FF. ``make
views`` run as its recipe on run ah's final database, then ``make check-views``: pass.

Run ag: trial ag's tree to the final stage
------------------------------------------

Trial ag's global route database went on through the detailed route of 0338c58's
``flow/detail_route.tcl`` and the ECO stage of 377d381 (a056e1e with the variable renamed), final and
GDS, in ``/var/cache/runs/ag_flow``, at 8 threads, beside run ah's sign-off checks. Its tree and global
route settings are d686e4a's; the files that ran differ from d686e4a's only in the ECO section that
moved to ``flow/settings_eco.tcl``, which those stages do not read.

==========================  =====================  ====================================================
stage                       time, peak             figures (SS unless named)
==========================  =====================  ====================================================
8_route                     5,168 s, 40.8 GB       violations 34,191, 3,771, 2,575, 42, 16, 6, 6, 0 in 8
                                                   passes; on its extraction -32.7 / -1,246.2 ps (run
                                                   ac: -40.3 / -3,014.9), hold -0.1 / -5.0 ps (SS/FF),
                                                   80 slew violations
8_eco_extract               93 s, 1.2 GB
8_eco_repair                452 s, 6.8 GB          0 gate copies sized (all at or under 80 ps), 59
                                                   leaves, 57 tried, 52 delayed; 95 hold buffers;
                                                   repaired +0.1 / 0.0 ps, hold +17.1 / +10.0 ps
8_eco                       3,032 s, 40.8 GB       687 nets routed again, 0 violations
9_final                     335 s, 6.4 GB          -8.6 / -62.6 ps, hold +20.0 / +7.3 ps, clk_cfg +3.1 /
                                                   -4.6 ps from clk_core, 73 slew violations
9_gds                       29 s, 1.7 GB
==========================  =====================  ====================================================

Run ag's final setup (-8.6 ps) is the best so far, but its test-enable slew is worse than run ah's: 73
pins at the flow's corners, worst ``u_lane.u_output_fifo.entry_g[25].u_gate_result.u_cell_copy5/SE``
at 439.7 ps, on nets that the ECO repaired on placement estimates (none over the limit in the repaired
column). Sign-off was not run on run ag's final database: it ended at 07:42, and a timing run takes
about 47 minutes here; no own check other than check-slices and check-m7-routes (both pass on its ECO
database) ran on it.

Not run
-------

- ``make signoff`` and a whole sign-off run; of sign-off's checks only those named above, on run ah.
- Sign-off and the own final checks on run ag's final database.
- A tree trial with ICGx2 copies and the leaf guard; a global route of trial ai.
- A fix for the test-enable slew after the ECO route (the ECO repairs changed nets on placement
  estimates; a second repair on routed parasitics, or a tighter limit on those nets, is the next step).
