Full run l, 2026-12-21
======================

Run l is ``make signoff ROUTE_ITERATIONS=1`` on a clean clone of 7df6bbc with an empty build folder,
8 threads, on the derived outline (``doc/floorplan.rst``). During placement the clone took d53d2e1,
whose one change is the route stage's handling of unrouted nets (below); the route stage had not
started, and no earlier stage reads that file. The detailed router ran one pass, so the route is
known to be dirty: the run is there to take the design through the final stage, the GDS, the views
and a whole sign-off run, and to give each failing class its figure.

Dry run of the later stages
---------------------------

Before run l reached routing, the stages after it were run by hand on run k's globally routed
database with a stand-in for the route (fill only, no detailed routes). Fill stopped at once::

    [ERROR DPL-0050] No fillers found for SLVTN.

The placer fills a gap only with fillers of the implant of the cells beside it, and the flow gave it
the LVT fillers alone; run k's route stage would have ended the same way after its first pass, with no
database. 7df6bbc adds the SLVT fillers, and the stand-in then placed 894,162 fillers and passed
``check_placement``. Run l was restarted on 7df6bbc one minute into synthesis. d53d2e1 lets a route cut
short by ``ROUTE_ITERATIONS`` write its database even if nets are left unrouted, so that the sign-off
run names them; a full route still stops.

The rest of the dry run (final stage, GDS, abstract, both modes' constraints, the SS timing model on
parasitics estimated from the global routes, and the own checks on the final database) ran without a
script error. On that unrouted database ``signoff run`` took 31 minutes.

Stages
------

=============  =========  ===================================  ==============  ==================
stage          time       setup WNS / TNS at SS                hold SS / FF    cells, area
=============  =========  ===================================  ==============  ==================
1_synth        134 s                                                           142,339, 18,422.7 um2
5_place        2,007 s    +0.1 ps / 0.0 ps                                     159,758, 23,152.4 um2
6_cts          1,432 s    -12.3 ps / -37.9 ps                  +11.2 / +0.6    172,953, 24,697.7 um2
7_grt          3,689 s    -28.1 ps / -3,156.3 ps               -17.8 / -25.2   173,249, 24,721.1 um2
8_route        8,059 s    (one pass: 56,852 violations)                        173,249 and 894,162 fillers
9_final        437 s      -102.3 ps / -26,798.8 ps             -16.2 / -25.5   173,249, 24,721.1 um2
=============  =========  ===================================  ==============  ==================

Every figure up to the route's violation table equals run k's to the last digit: with the same inputs
and 8 threads the flow repeats exactly. Floorplan 194 s, scan 11 s, slices 12 s and the GDS stream 39 s
are left out of the table. The final stage's timing is on the parasitics it extracts from the routed
database (``extract_parasitics``), with the route's violations in place.

Detailed route
--------------

Pin access took 16 minutes, and the one pass 1 hour 54 minutes, at up to 47.7 GB with up to 5 GB in the
swap file; the stage then placed 894,162 fillers and wrote its database. The pass ended with the same
table as run k's::

    [INFO DRT-0199]   Number of violations = 56852.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      0      0      0      0      1      0      0      0      0      0      1
    CutSpcTbl            0      0      0      0    629      0   2528      0   1056      0   1802      0
    EOL                  0   1018      0    291      0    785      0    597      0    288      0    112
    Metal Spacing       93    577      0   2107      0    938      0   1803      0   1456      0   1148
    Recheck             17   2196      0   2317      0   2680      0   2324      0   1256      0    275
    Short                0   1340     59    637     38    781    252   2733    216   2226    209   2476
    eolKeepOut           0   7566      0   1045      0   3799      0   3402      0   1361      0    417
    Total wire length = 1363316 um.
    Total number of vias = 2138037.

The router's report (``8_route_drc.rpt``) lists 48,004 markers with a box. Binned on a 6 x 6 grid over
the die (47.1 x 35.6 um a cell, north at the top), they lie in the lane's band and most in its east
third, where the tracking and correction units meet the output stages; the south row under the band
and the north-west SRAM row hold almost none::

        34     18    545   1135   1353    682
       617    947   1372   1219   1808   1088
       802   1344   2098   2350   4841   3370
      1430   2189   2288   2187   4943   4083
       641   1038   1163    685   1355    291
         3     26     58      0      0      1

The global route's congestion report named the same region before its extra iterations (overflow at
x 222 to 232 um, y 89 to 127 um, on the tracking file's gated clocks and the correction sums).

Views
-----

The abstract stopped the first attempt at ``make signoff``::

    [ERROR FLW-0001] abstract: M7 obstruction from 143.104 to 148.228 um reaches into the bundle from 139.248 to 143.344 um

The one-pass route leaves signal wires in the M7 bundles (``make check-m7-routes`` on the final
database: 279 shapes, for example on ``clknet_5_8__leaf_clk_core_regs`` at x 8.000 um in bundle 0),
part of the router's 2,476 M7 shorts. c85fb03 lists such intrusions in
``reports/views_abstract_m7.txt`` after a route cut short and goes on, since ``check-m7-routes`` judges
them at sign-off; after a full route they still stop the stage. ``make signoff`` was started again on
c85fb03 in the same clone and went on from the views (87 abstract obstructions listed). The SS and FF
timing models and both modes' constraints were written.

Final stage
-----------

On the parasitics that the final stage extracts (``extract_parasitics`` on the routed database, with
the route's violations in place)::

    9_final ss: setup WNS -102.3 ps, TNS -26798.8 ps; hold WNS -16.2 ps, TNS -78.3 ps
    9_final ff: setup WNS 197.4 ps, TNS 0.0 ps; hold WNS -25.5 ps, TNS -1003.3 ps
    9_final: 28 slew, 3 capacitance, 0 fanout violations
    9_final clk_core ss: mean insertion 430.9 ps
    9_final clk_cfg ss: mean insertion 442.6 ps
    9_final clk_core ff: mean insertion 267.6 ps
    9_final clk_cfg ff: mean insertion 272.5 ps

Setup at SS is 74 ps worse than on the global route's parasitics (-28.1 ps): the detours and the
shorts of one pass lengthen the nets of the congested east third. Hold stays where the global-route
repair left it. The flow's own power report, at its default activity, reads 0.618 W.

Sign-off run
------------

``make signoff`` ran ``signoff run signoff/uleq.toml`` on run l's final database and GDS, both modes at
every corner (all but three checks ended, see below), with the pending list of 388932a's parent (the list as run k left it). A second
run of the same command with ``--record`` and its own ``--out`` ran beside it on the same files, to write
``runs/signoff.csv``. The checks below pass on run l's database; each of them failed only because the
pending list still held a row for it, and the rows are gone since 388932a and 8f3433b: structure,
antenna (not applicable, since ASAP7 has no antenna rules), placement, equivalence (with ``scan_en`` at 0), crossings, gate
simulation, grid, RTL, macros, power, parasitics and corners. size, design, bench, coverage, mutants
and goals pass as before.

The failing classes, in the tool's own lines (the text in brackets is the old pending row):

Setup and hold (``slack``, 32 of 39 items pass)::

    fail setup/func/SS: -0.10227 ns (at least 0), u_input.element[42]/QN to u_frontend.u_pilot.x1_state[2][10]/D; 1224 of 36716 endpoints miss, by 26.8 ns in all
    fail hold/func/SS: -0.016241 ns (at least 0), u_frontend.u_pilot.x1_state[2][49]/QN to u_lane.u_tracking.entry_g[4].tracking_entry_q[2]/SI; 7 of 36714 endpoints miss, by 0.07834 ns in all
    fail hold/func/TT: -0.0221 ns (at least 0), u_frontend.u_pilot.x1_state[6][53]/QN to u_lane.u_tracking.entry_g[2].tracking_entry_q[0]/SI; 43 of 36714 endpoints miss, by 0.2627 ns in all
    fail hold/func/FF: -0.025489 ns (at least 0), u_frontend.u_pilot.x1_state[6][50]/QN to u_lane.u_tracking.entry_g[2].tracking_entry_q[1]/SI; 171 of 36714 endpoints miss, by 1.004 ns in all

and the same three hold lines in ``shift`` (of 54,806 endpoints). Setup in ``shift`` and at TT and FF
passes. Every hold miss named is a scan-chain hop from a pilot state register to a tracking entry's
SI pin.

Slew and load (``electrical``, 1 of 13 items pass)::

    fail slew/func/SS: 28 pins over; worst _255565_/A1 0.422 ns (at most 0.32), _255581_/A1 0.4204 ns (at most 0.32)
    fail capacitance/func/SS: 2 pins over; worst _254912_/Y 30.9 fF (at most 23.04), _254799_/Y 26.3 fF (at most 23.04)
    fail slew/func/FF: 8 pins over; worst _255565_/A1 0.4224 ns (at most 0.32), _255581_/A1 0.4207 ns (at most 0.32)
    fail capacitance/func/FF: 3 pins over; worst _254912_/Y 31.13 fF (at most 23.04), _254799_/Y 26.53 fF (at most 23.04)

and the same at TT and in ``shift``.

DRC (``drc``, 3 of 27 items pass; 24 rules fail, of which the tool prints 12)::

    fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (123.83, 113.77) in uleq; stock blocks have none
    fail rule/M3.W.1: 2 of 'Min. width of M3 : 18nm' at (199.49, 199.00) in uleq, (199.49, 199.00) in uleq; stock blocks have none
    fail rule/M4.AUX.3: 268 of 'M4 may not bend' at (231.88, 90.98) in uleq, (231.99, 90.98) in uleq, (226.29, 91.80) in uleq and 265 more; stock blocks have none
    fail rule/M4.S.2: 648 of 'Min. horizontal spacing between M4 : 40nm' at (232.12, 96.30) in uleq, (232.12, 96.30) in uleq, (231.29, 96.35) in uleq and 645 more; stock blocks have none
    fail rule/M5.S.2: 491 of 'Min. vertical spacing between M5 : 40nm' at (231.18, 96.13) in uleq, (231.18, 96.13) in uleq, (230.22, 91.62) in uleq and 488 more; stock blocks have none
    fail rule/M6.AUX.3: 190 of 'M6 may not bend' at (236.87, 99.73) in uleq, (237.16, 99.73) in uleq, (237.21, 99.73) in uleq and 187 more; stock blocks have none
    fail rule/M6.S.2: 202 of 'Min. horizontal spacing between M6 : 40nm' at (231.40, 95.25) in uleq, (231.41, 95.25) in uleq, (231.49, 88.53) in uleq and 199 more; stock blocks have none
    and 12 more in report.json

The markers sit at x 226 to 243 um, y 88 to 116 um: the east third of the lane band, where the router's
own report is densest.

LVS (``lvs``, 6 of 7 items pass)::

    fail shorts: 1638 shorts: VDD to VSS to _000023_ to _000235_, net23013 to s_axil_awaddr[11], net46451 to u_lane.u_output_fifo.entry_g[7].result_clock, _082022_ to _082431_ to _082515_ to _082641_, net36936 to net36942 and 1633 more

The shorts are the router's unrepaired ones; one of them joins the supplies.

Antennas: the ``antenna`` check has nothing to judge (N/A: the kit has no antenna rules; in the first
run its one failing item was the old pending row), and the route stage's ``check_antennas`` found 0
net and 0 pin violations.

Clocks (``clocks``, 15 of 16 items pass)::

    fail port_skew/func/SS/clk_core: 0.047149 ns (at most 0.04705), u_lane.u_output_fifo.entry_g[0].fifo_result_q[0]/CLK at 0.478, mean 0.4309; 1 of 196 port registers over

The constraints (``sdc``, 21 of 21 items) pass.

IR drop (``ir``) and the constrained-path check (``constrained``, 19 of 19 items) pass.

The ``routing``, ``exceptions`` and ``record`` checks had not ended in ``make signoff``'s run when the
session had to stop at 01:45 on 2026-12-22, and ``make signoff`` had not reached its own final checks.
The run with ``--record`` (same database, GDS and netlist, its own ``--out``) did end, at 01:44, after
9,430 s. Its ``runs/signoff.csv`` and the pending list without the ``uleq:record`` row were committed
in d0f043a.

``make signoff`` to its end
~~~~~~~~~~~~~~~~~~~~~~~~~~~

On 2026-12-22 the same clone took d0f043a (``runs/``, ``README.md`` and ``signoff/pending`` changed
since c85fb03, no flow, RTL or constraint file) and ran ``make signoff ROUTE_ITERATIONS=1`` again. Every
stage was up to date by its content hash, so make went straight to the sign-off run, from 02:37 to
about 05:07 (its last check, routing, ended after 8,988 s), and then to the project's own checks; it
ended at 05:18 (2 h 41 min), with make's exit status 2 from the two own checks that fail. The sign-off run's last line::

    SIGNOFF OPEN uleq (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every failing item stands under a pending row. The failing lines of slack, electrical, clocks, drc and
lvs are those above; ``record`` passes (17 of 17 items, the figures within 2% of ``runs/signoff.csv``),
``exceptions`` passes (3 of 3), ``antenna`` is not applicable (the kit has no antenna rules), and
``lock`` had nothing to compare in that clone (``signoff lock`` in the working copy passes). The own checks of ``make signoff``::

    floorplan check: build/flow/5_place.odb meets the floorplan targets (and fails on its two faults)
    four_state: PASS in 7 s (and fails on its fault)
    bench_assertions: 12 passed, 0 failed (and fails on its fault)
    scan_flush: PASS, build/flow/9_final.v, in 117 s
    slice check: PASS
    Vt check: PASS
    scan check: PASS
    clock check: FAIL, 1 findings (clk_core skew at ss is 110.3 ps, above the budget of 94.1 ps)
    M7 route check: FAIL, 279 findings

The routing check's items, from the ``--record`` run (``make signoff``'s run gave the same counts):

Routing (``routing``, 4 of 46 items pass, 9,430 s; the tool's own check of the routed layout, tile by
tile; items from its report.json, shortened at '...')::

    pass inside: 0 signal nets have a wire or pin wholly outside the die
    pass opens: 0 of 172727 signal nets open
    pass top_layer: 0 nets above M7
    pass top_supply_layer: 0 nets above M9
    fail shorts: 8035 shorts: clknet_leaf_5_u_frontend.frontend_clock to net48062 on V2 at 7.965 69.165 um, ...
    fail rules/Lef58EolKeepOut/M2: 7545 in .../routing/violations.txt: _000431_ and net34633 at 155.567 72.27 um, ...
    fail rules/Lef58CutSpacingTable/V4: 2478 in .../routing/violations.txt: VDD and _086490_ at 150.916 107.751 um, ...
    fail rules/Short/M5: 2588 in .../routing/violations.txt: VDD and _034586_ at 194.124 99.725 um, ...
    and 38 more rule items (Corner_Spacing, Cut_Short, Lef58CutSpacingTable, Lef58EolKeepOut,
    Lef58SpacingEndOfLine, Metal_Spacing, Min_Area and Short on M1 to M7 and V2 to V6)

Its figures: 41,017 rule violations (the router had counted 56,852), 2,138,037 vias and 1,363,317 um of
wire (M2 161,582, M3 297,923, M4 198,603, M5 280,824, M6 217,369, M7 207,016 um; none on M1, M8, M9).
Its ``violations.txt``, read by layer and by 40 um squares (a Python count, not committed):

======  ======  ===========  ======  ======  ===========
layer   count   with supply  layer   count   with supply
======  ======  ===========  ======  ======  ===========
M1      93      0            V2      59      0
M2      10,418  0            V3      626     47
M3      3,741   1,969        V4      2,540   99
M4      5,839   912          V5      1,078   68
M5      7,091   497          V6      1,884   177
M6      4,424   1,625
M7      3,224   595
======  ======  ===========  ======  ======  ===========

("with supply": VDD or VSS is one of the two named.) 5,989 of the 41,017 (15%) touch a supply net. By place, x across and y up, in um::

    y 160-200    93   168   244  1101  1313  1387   749
    y 120-160   551   587   987  1339  1403  3012  1305
    y  80-120   799   870  1922  2388  2619  6486  4031
    y  40- 80   566   709  1034   844   812  1911   676
    x           0-    40-   80-   120-  160-  200-  240-

(the rows y 0-40 and y 200 up hold 114 and 997.) The four squares at x 200 to 280 um, y 80 to 160 um hold
14,834 (36%) on about a tenth of the die. The cell area in the same squares of ``9_final.odb`` (fillers and
SRAMs left out; a Tcl count over the instances) is 84% of the square at x 200-240, y 80-120 and 75%
at y 120-160, against 43% over the core as a whole; the square at x 200-240, y 80-120 holds 1,084
flops. The band between the SRAM rows (y 40 to 160 um) is 51 to 84% full from x 40 to 240 um, while the core
south of it and east of the SRAMs (x 120 to 273 um, y 0 to 40 um) is empty.

Exceptions (``exceptions``, 3 of 3 items pass): all 6 exceptions have a reason, each matches a path,
and none is a blanket exception; 1,080 endpoints are excepted.

Record (``record``, in the ``--record`` run): 15 figures were written to ``runs/signoff.csv``, not
compared; its one failing item was the pending row ``uleq:record``.

The project's own checks on the final database
----------------------------------------------

The final checks of ``make signoff`` (``make -k scan-flush check-slices check-vt check-scan
check-clocks check-m7-routes`` on ``9_final.odb``, ``9_final.v`` and ``9_final.spef``) were also run by
hand in the same clone into a folder of their own while the sign-off run was still going::

    scan_flush: PASS, build/flow/9_final.v, in 103 s
    slice check: PASS
    Vt check: PASS
    scan check: PASS
    clk_core ss: 17392 flops and 9 SRAMs, insertion min 383.7, mean 430.9, max 494.0 ps, skew 110.3 ps
    clk_core ff: 17392 flops and 9 SRAMs, insertion min 235.2, mean 267.7, max 317.7 ps, skew 82.5 ps
    balance ss: clk_cfg mean 442.6 ps, clk_core mean 430.9 ps, +11.7 ps, bound 12.6 ps
    balance ff: clk_cfg mean 272.5 ps, clk_core mean 267.7 ps, +4.9 ps, bound 7.3 ps
    FAIL clk_core skew at ss is 110.3 ps, above the budget of 94.1 ps
    M7 route check: FAIL, 279 findings

The tree's skew at SS grew from 74.0 ps after the tree to 110.3 ps on the routed parasitics; where
the latest leaves (494.0 ps) lie was not read.

Diagnosis
---------

- Routing is the one root of the physical misses. One pass leaves 56,852 violations, most in the east
  third of the lane band (x 188 to 283 um, y 71 to 142 um); the DRC markers, the LVS shorts (one of
  them VDD to VSS), the 279 M7 shapes in the bundles and the extra setup at SS (-102.3 ps against
  -28.1 ps on the global route) follow from it. At 173,249 cells a pass takes 1 h 54 min and 47.7 GB,
  so the router cannot converge within a session on this machine. In that region the cells fill 75 to
  84% of the area (routing check, above): global placement spreads the scan netlist's 19,731 um2 to a
  density of 0.62, and timing repair, the clock trees and hold buffers then add 25% to the cell area
  (24,721 um2 in ``9_final``), which brings the band's densest squares to about 0.62 x 1.25 = 0.78,
  while the core south of the band and east of the SRAMs stays empty.
- Hold: misses of up to 25.5 ps at FF, all on scan-chain hops into SI pins. On the global routes FF
  hold read -8.3 ps before the repair on placement parasitics and -25.2 ps after it, so that repair
  does not see these paths as the routed view does.
- Electrical: 28 slew and 3 load misses at SS after the route, where global route had none.
- The figures up to the route's violation table equal run k's to the last digit: the flow repeats
  exactly at 8 threads.

Next
----

- Lower the demand in the east third of the lane band before routing: a global placement density
  that leaves room for the 25% that repair adds (0.50 gives about 0.62 after it), or padding there, and
  the empty south-east tenth of the core put to use; judged by the cell density of those squares after
  global route and then by the first pass's violations in that region.
- An ECO stage on the routed database: hold repair on extracted parasitics for the scan hops into SI
  pins, then an incremental route.
- The cell count (3.3 times the specification's estimate) sets the router's time and memory; it stays
  open in ``signoff/pending``.
