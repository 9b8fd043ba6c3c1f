Fanout limit ab and full back end ac, 2026-12-23
=================================================

Both runs ran on a new machine with an empty build folder. The placement of each is ``make place`` in
a clean clone of its commit, run by ``.ci/run`` (``make ci``) with an empty HOME, with the RTL checks of
CI beside it; the later stages ran in the working copy on that placement, at 8 threads, alone on the
machine but for the checks named.

Run ab: a 64-load fanout limit
------------------------------

c193eae added ``set_max_fanout 64 [current_design]`` to ``constraints/uleq_flow.sdc`` and the ECO
stage's ``clk_cfg`` balance on the extraction (``flow/eco.tcl``). The limit was to keep the ECO's
repair from building one net to 110 clock gate test enables, whose wire delay the placement estimate
put at 36 ps and run w's extraction at 123 ps. Since the flow constraints are read at every stage, the
limit took effect from placement on. CI passed on c193eae (10 of 10 steps, 2,629 s, ``make place``
2,289 s).

======================  ======================  ======================
figure                  run s / x (no limit)    run ab (limit 64)
======================  ======================  ======================
placement WNS / TNS     -25.7 / -261.4 ps       -48.8 / -1,501.2 ps
fanout repairs          none reported           198 nets
cells after placement   160,972                 161,001
tree stage WNS / TNS    -53.9 / -6,365.4 ps     -138.2 / -45,831.2 ps
hold after the tree     +8.4 ps at FF           +14.8 SS / +8.5 FF
hold buffers            790                     844
slew after the tree     n.r.                    276 pins
======================  ======================  ======================

(n.r.: not read.) After the tree the worst path runs from ``u_frontend.pair0_valid`` to the enable
(ENA) of ``u_whitening.u_clock_gate.u_cell_copy48``, one of the whitening gate's 48 copies: after the
NAND2 that forms the enable come ten buffers in series (``load_slew*`` and ``wire*``, the design
repair's slew and long-wire buffers), each driving three to eight gate copies and the next buffer, for
252 ps. On the placement the enable net has one load, the gate itself; the copies and the chain come
from the tree stage. Run x, on run s's placement without the limit, has a different worst path
(``u_doppler.u_datapath.weight[48]``, -53.9 ps). Which share of the loss comes from the limit's own
buffering and which from the placement that it changed was not separated. The placement was already 23
ps worse, and every later stage starts from it, so the limit was taken out again (d5e6d68) and the
run stopped at the start of its global route stage. The test-enable slew after the ECO stays open.

Run ac: d5e6d68 to the ECO
--------------------------

d5e6d68's ``constraints/uleq_flow.sdc`` is byte for byte run s's, so its placement is expected to
repeat run s's and its tree run x's.
CI passed on d5e6d68 (10 of 10 steps, 2,917 s; ``make place`` 2,595 s, with the function checks beside
it). The placement repeats run s's to the digit, and the tree stage run x's:

==========================  =====================  =============================  ===========  ============
stage                       time, peak             setup WNS / TNS at SS          hold SS/FF   cells
==========================  =====================  =============================  ===========  ============
5_place                     2,595 s, 2.0 GB        -25.7 / -261.4 ps                           160,972
6_cts                       2,384 s, 3.5 GB        -53.9 / -6,365.4 ps            +11.5 / +8.4 165,140
7_grt before repair                                -47.1 / -4,210.0 ps            -10.5 / -2.1
7_grt                       2,104 s, 5.7 GB        -40.7 / -6,793.8 ps            -18.1 / -4.1 165,298
==========================  =====================  =============================  ===========  ============

The global route has no overflow (1,711,106 um; run x: 1,710,922 um). Its figures differ from run x's
in the last digits (-40.7 against -41.0 ps, TNS -6,793.8 against -6,351.5 ps), although the tree
stage's database is the same to the digit; the global route stage is not repeatable to the last
digit at 8 threads. After the repair 58 pins break the slew limit on the global route's parasitics,
``clk_core``'s mean insertion is 370.7 ps at SS and 237.2 ps at FF, and ``clk_cfg``'s 374.8 and
237.2 ps.

The two worst paths after global route:

- ``u_frontend.lag_h1[18]`` to ``u_frontend.lag_product_sum_q[85]``, -40.7 ps: the launch register's
  clock arrives at 401.9 ps through a gate copy (``u_cell_copy101``, ICGx2) that drives 16 registers
  and 16.2 fF with 102.5 ps of slew (68.7 ps for the copy), and the capture register's at 334.4 ps
  through a copy that drives 9.7 fF (47.5 ps). The clock reconvergence credit is 22.5 ps. Read
  midway between early and late (``::clock_arrival::at_vertex``, global route parasitics) the two
  registers are clocked at 373.9 and 361.8 ps, 12.1 ps apart, against a mean of 370.7 ps; late
  launch and early capture on the branches below ``clkbuf_2_1_0_clk_core``, where they part (5%
  derate each way), add 55.4 ps, or 32.9 ps after the credit. The data path is a chain of twelve XNOR2 cells of the sum's carry.
- ``u_lane.u_combine.u_control.valid_q[1]`` to a partial sum of the combining multiplier, -40.6 ps.

Trial ad: setup repair on longer wires
--------------------------------------

Run t's comparison found the placement estimate 9 to 13% low on nets of 10 fF and more, where the
global route estimate is within 2%, and the global route stage repairs setup on the placement
estimate. Trial ad ran ``flow/global_route.tcl`` on run ac's tree stage database at 8 threads, beside
run ac's own global route stage, with every signal wire 12% longer (resistance and capacitance of
the layers and of the signal estimate) during the setup repair only, and the plain estimate for hold
repair and every report.

=======================================  ===================  ===================
figure after global route                ac                   ad (wires x 1.12)
=======================================  ===================  ===================
setup repair on its own estimate         -47.1 ps at the end  -113.4 ps at the end
cells resized / buffers by setup repair  814 / 120            1,266 / 217
setup WNS / TNS at SS                    -40.7 / -6,793.8     -46.7 / -9,336.4
hold WNS at SS / FF                      -18.1 / -4.1         -19.3 / -6.0
clk_core mean insertion at SS            370.7 ps             361.1 ps
clk_cfg from clk_core at SS              +4.1 ps              +13.7 ps
cells, area                              165,298, 24,239.6    165,422, 24,260.2
stage                                    2,104 s, 5.7 GB      2,119 s, 5.8 GB
=======================================  ===================  ===================

On the lengthened wires the repair could not bring the worst endpoints near zero and spent its moves
on them, and on the global route's parasitics it is 6 ps and 2,543 ps worse. The change is not taken.
Its repair also moved ``clk_core``'s mean insertion by 9.6 ps, so the setup repair changes cells on
the clock's path (the clock gate copies are timed as gating checks); which cells it changed was not
read. Run ac was routed.

Detailed route of run ac
------------------------

``make views`` took run ac on from its global route, at 8 threads. The route stage
(``ROUTE_ITERATIONS=64``) took 4,524 s at a peak of 40.2 GB (run w: 4,913 s, 37.8 GB):

=============  ===========  ==========
pass           time         violations
=============  ===========  ==========
pin access     7 min 07 s
0              22 min 16 s  34,342
1              26 min 29 s  3,724
2              11 min 10 s  2,412
3              3 min 49 s   73
4 to 7         about 2 min  7, 5, 5, 0
=============  ===========  ==========

The router's own peak of 40.2 GB came in pass 1 (run w: 37.0 GB), and pass 0 peaked at 37.8 GB;
what made pass 1 larger than run w's was not traced. The route has 1,966,336 vias.
On its extraction (the ECO stage's first session, 72 s, 1.2 GB) setup is -40.3 ps at SS (TNS
-3,014.9 ps), the same WNS as after global route (-40.7 ps), hold -10.6 ps at SS and -0.4 ps at FF,
and 169 pins break the slew limit and one output the load limit.

ECO stage of run ac
-------------------

The repair session took 714 s at 6.6 GB. It read the ``clk_cfg`` chain at 29.3 ps for its one LVT
buffer and 19.8 ps for each of its eleven SLVT ones at SS (16.3 and 12.8 ps at FF), and the chain
+37.2 ps at SS and +20.5 ps at FF from ``clk_core``'s mean, as in run w (+37.5 and +19.5 ps). It chose
one LVT buffer more and three SLVT buffers fewer, predicted at +7.1 ps at SS and -1.6 ps at FF.

===========================  ===================  ===================
figure                       route (extraction)   after repair
===========================  ===================  ===================
setup WNS / TNS at SS        -40.3 / -3,014.9     -42.5 / -2,179.5
hold WNS at SS / FF          -10.6 / -0.4         +10.2 / +10.0
clk_cfg - clk_core SS / FF   +37.2 / +20.5        +5.9 / -2.1
slew / load violations       169 / 1              0 / 0
===========================  ===================  ===================

The setup repair cut TNS by 28% but made the worst path 2.2 ps worse on its own figures: the worst
endpoint is a partial sum of the combining multiplier. 311 cells were added, 426 resized (25 to
other pin shapes), 20 removed and 16 moved, and 899 nets lose their wires for the ECO route.

The route session (``flow/eco_route.tcl``) took 2,899 s at a peak of 40.0 GB: pass 1 (incremental)
4,562 violations, pass 2 100, pass 3 54, passes 4 to 7 one each, pass 8 none. ``make check-slices`` and
``make check-m7-routes`` pass on ``8_eco.odb`` (166,109 nets with wires, 119,829 shapes on M7, none
inside a bundle). The final stage (323 s, 6.4 GB) extracts it again:

===========================  ===================
figure (final extraction)    run ac
===========================  ===================
setup WNS / TNS at SS        -33.7 / -1,556.2 ps
setup WNS at FF              +205.3 ps
hold WNS at SS / FF          +9.1 / +9.0 ps
clk_core mean SS / FF        326.5 / 209.9 ps
clk_cfg - clk_core SS / FF   +3.4 / -3.2 ps
slew violations              75
load violations              0
===========================  ===================

This is the best routed figure so far (run w after its ECO: -59.9 ps, hold +17.6 / +9.0 ps,
``clk_cfg`` +37.8 / +19.7 ps). The worst path is again from ``u_lane.u_combine.u_control.valid_q[1]``
to a partial sum of the combining multiplier. All 75 slew misses are test-enable (SE) pins of clock
gates, up to 380.8 ps against 320 ps: the Doppler state gate's 16 copies (359 to 381 ps) and engine
gate copies, and the output FIFO's entry gates (about 352 ps). The ECO's repair had cleared them on
its estimate of the changed nets.

Clock wire estimate against the extraction
------------------------------------------

``scripts/fit_clock_wire.tcl`` read run ac's routed database with its extraction at both corners
(485 s, 4.7 GB, beside the ECO stage's repair session). The clock nets' wire capacitance on the
placement estimate (the average of M4 to M6, 0.1897 fF/um) is 7,672 fF against 7,676 fF extracted,
so the capacitance is right. The resistance is not:

======================================  ===========  ===========  ===========  ===========
clock estimate (kohm/um)                clk_core SS  clk_core FF  clk_cfg SS   clk_cfg FF
======================================  ===========  ===========  ===========  ===========
extraction                              326.6        210.0        363.8        230.6
0.01630 (M4 to M6 average, the flow's)  356.2        226.5        367.0        231.5
0.01304 (80%)                           344.1        214.1        365.7        230.2
0.01141 (70%)                           338.1        207.9        365.1        229.6
0.00978 (60%)                           332.1        201.8        364.4        228.9
0.00815 (50%)                           326.2        195.7        363.8        228.3
======================================  ===========  ===========  ===========  ===========

(Mean insertion delays in ps.) ``clk_cfg``'s tree is mostly its root chain of cells and hardly moves;
``clk_core``'s long trunk carries the error. No single resistance fits both corners: SS wants about
50% of the average and FF about 72%, so part of the difference is not in the wire's resistance.
About 65% (0.0106 kohm/um) leaves ``clk_cfg`` against ``clk_core`` within the check's bounds at both
corners (about 7.6 ps off at SS against 13.4 ps, 3.8 ps at FF against 7.6 ps).

Trial ae: the fitted clock wire estimate
----------------------------------------

Trial ae ran ``flow/cts.tcl`` and ``flow/global_route.tcl`` at 8 threads on run ac's placement, with
the clock nets estimated at 0.0106 kohm/um and 0.1897 fF/um (``clock_wire_rc`` in
``flow/settings.tcl``, used by ``set_wire_parasitics`` and the tree builder) in place of the M4 to M6
average. Its tree stage ran beside run ac's ECO route; a 16 GB swap file (``scripts/setup_swap.sh
16G``) was turned on during it as margin, when 4 GB were left.

=======================================  ===================  ===================
figure after the tree stage (estimate)   ac                   ae (fitted clock)
=======================================  ===================  ===================
clk_core mean insertion SS / FF          360.8 / 230.5 ps     327.6 / 198.2 ps
clk_cfg mean insertion SS / FF           366.9 / 231.4 ps     326.6 / 201.7 ps
clk_cfg root chain                       1 LVT, 11 SLVT       2 LVT, 8 SLVT
leaf balance, clk_core from the mean     -15.0 / +16.6 ps     -15.9 / +16.7 ps
setup WNS / TNS at SS                    -53.9 / -6,365.4     -48.6 / -6,224.3
hold WNS at SS / FF                      +11.5 / +8.4         +15.2 / +8.8
hold buffers                             790                  679
cells, area                              165,140, 24,218.9    164,948, 24,198.2
stage                                    2,384 s, 3.5 GB      1,950 s, 3.5 GB
=======================================  ===================  ===================

With the fitted estimate the tree stage puts ``clk_core``'s mean at 327.6 ps at SS, where run ac's
extraction read 326.6 ps, and 198.2 ps at FF against 210.0 ps, the residual that the fit left. Its
``clk_cfg`` chain has three buffers fewer.

Its global route stage then ran beside run ac's final stage and views:

=======================================  ===================  ===================
figure after global route                ac                   ae (fitted clock)
=======================================  ===================  ===================
before repair: setup WNS / TNS at SS     -47.1 / -4,210.0     -62.6 / -5,333.2
before repair: hold WNS at SS / FF       -10.5 / -2.1         -22.1 / -29.7
setup WNS / TNS at SS                    -40.7 / -6,793.8     -43.5 / -7,527.3
hold WNS at SS / FF                      -18.1 / -4.1         -26.0 / -16.6
clk_core mean insertion SS / FF          370.7 / 237.2 ps     369.8 / 236.7 ps
clk_cfg mean insertion SS / FF           374.8 / 237.2 ps     339.5 / 212.6 ps
slew violations                          58                   54
=======================================  ===================  ===================

The global route estimate times the clock nets with the layers' resistance, not with the clock
estimate, and reads ``clk_core``'s mean at about 370 ps at SS in both runs, where run ac's extraction
read 326.6 ps. Trial ae's ``clk_cfg`` chain, balanced on the fitted estimate, therefore reads 30 ps
early against ``clk_core`` on the global route's parasitics, and the hold misses across the two
clocks grow (-29.7 ps at FF before repair). Its figures at global route are judged on a clock that is
known to be 43 ps slow, so the trial decides nothing yet: the global route estimate of the clock nets
needs the same fit (the layers' resistance on the clock routes) before the fitted tree can be judged
before detailed routing. The change is not taken.

Sign-off checks on run ac's final database
------------------------------------------

Not a ``make signoff`` run and not a whole sign-off run: ``signoff run signoff/uleq.toml --only
slack,clocks,electrical,parasitics,corners -j 8`` ran on ``9_final.odb`` (01:11 to 01:49, the clocks
check 2,254 s), and ``--only lvs,drc,routing -j 6`` on it and ``9_final.gds`` from 01:46 to 02:04, with
its own ``--out``. Last line of the
first::

    SIGNOFF PARTIAL uleq (not signed off): 2 passed; open: slack, clocks, electrical; ...

- slack: 38 of 39 items pass. Setup in ``func`` at SS is -33.691 ps, from
  ``u_lane.u_combine.u_control.valid_q[1]`` to ``...u_shared.partial_sum_q[22]`` of the combining
  multiplier, 177 of 38,223 endpoints, 1.556 ns in all. Every hold item passes (worst +8.2 ps), in both
  modes at every corner.
- clocks: 14 of 16 pass; the port register and insertion items pass. The clock slew at TT is over the
  60 ps limit at 147 of 18,036 register clock pins in both modes, worst 68.4 ps at
  ``u_lane.u_normalize.rank_g[3].numerator_g.normalize_numerator_q[8]/CLK``.
- electrical: 7 of 13 pass. Slew fails at every corner in both modes (45 pins at SS, 53 at TT, 75 at
  FF), all SE pins of clock gates, worst 380.8 ps at FF on ``u_doppler.u_state_gate.u_cell_copy11/SE``.
- parasitics 3 of 3 and corners 11 of 11 pass.
- lvs: 7 of 8 items pass (249 s); the one failure is that nothing fails under the pending row
  ``uleq:lvs`` any more, and the row is removed. The kit has no LVS deck: sign-off traces the GDS's
  metal and vias to the cells' pins, and the SRAMs are black boxes taken as their LEF pins.
- routing: 6 of 6 items pass (863 s); it reads 1.4465e6 um of wire.
- drc: 3 of 4 items pass (991 s); the one failure is that nothing fails under the pending row
  ``uleq:drc`` any more, and the row is removed. Sign-off ran the kit's deck on 128 of the die's 638
  windows (its own draw; ``--seed`` draws others) and left out 114,237 markers in 15 rules that stock
  blocks break too. Last line of that run, before the two rows were removed::

      SIGNOFF FAIL uleq (not signed off): 1 passed; failed: drc, lvs; not run: ...

The project's own checks on the final database: ``make check-views`` (the hand-off views built by
``make views``), ``make check-scan`` and ``make scan-flush`` (16 chains flushed on ``9_final.v``) pass,
``make check-slices`` and ``make check-m7-routes`` pass on the ECO database and on the final one, and
``make check-vt`` passes (SLVT 5.98% of 165,589 cells). ``make check-clocks`` with the final SPEF
passes for the first time on a routed database, and the own pending row ``clock_balance`` is removed::

    clk_core ss: 17468 flops and 9 SRAMs, insertion min 294.1, mean 326.5, max 344.6 ps, skew 50.5 ps
    clk_core ff: 17468 flops and 9 SRAMs, insertion min 192.2, mean 209.9, max 226.3 ps, skew 34.1 ps
    clk_cfg ss: 568 flops and 0 SRAMs, insertion min 322.4, mean 329.9, max 336.7 ps, skew 14.3 ps
    balance ss: clk_cfg mean 329.9 ps, clk_core mean 326.5 ps, +3.4 ps, bound 13.3 ps
    balance ff: clk_cfg mean 206.7 ps, clk_core mean 209.9 ps, -3.3 ps, bound 7.5 ps
    clock check: PASS, build/checks/clocks/design.odb

``make check-density`` on the final database fails as after run x's global route: 8 squares of 40 um
above 65% of the row area, the densest 69.4% at x 204.6, y 162.2 um,
48.7% over the core. The route was clean all the same.

Not run
-------

- ``make signoff`` and a whole sign-off run on run ac; of sign-off's checks only those named above
  (not power, ir, the logic checks on the final netlist, sdc, constrained, exceptions or record).
- A detailed route of trial ae's tree, and a global route estimate of the clock nets fitted like the
  placement estimate.
- A fix for the setup paths (lag product sums, combining multiplier partial sums), the clock slew at
  TT, and the test-enable slew after the ECO route.

