Placement density trial m, 2026-12-22
=====================================

Run m tests the first fix that run l's record names for its routing (``runs/2026-12-21-signoff-l.rst``,
Diagnosis and Next): a lower global placement density, so that the band between the SRAM rows keeps
room for the cell area that repair adds after global placement. It is ``make grt`` in a clone of
d0f043a with one line changed by hand and not committed, ``set place_density 0.50`` in
``flow/settings.tcl`` (0.62 in the repository), 8 threads, on run l's synthesis netlist. Floorplan,
scan and slices ran again (the settings file is among their inputs) and gave run l's cell counts.
Run l's ``make signoff`` ran beside it on the same machine.

Result
------

================  ===================================  =====================  ====================
stage             setup WNS / TNS at SS                hold SS / FF           cells, area
================  ===================================  =====================  ====================
5_place, l        +0.1 ps / 0.0 ps                                            159,758, 23,152.4 um2
5_place, m        -5.0 ps / -6.2 ps                                           160,221, 23,281.6 um2
6_cts_tree, l     -114.1 ps / -30,602.7 ps             -57.8 / -44.3 ps
6_cts_tree, m     -249.9 ps / -84,942.1 ps             -79.2 / -66.9 ps
6_cts, l          -12.3 ps / -37.9 ps                  +11.2 / +0.6 ps        172,953, 24,697.7 um2
6_cts, m          -87.9 ps / -69,283.5 ps              +17.5 / +3.5 ps        172,651, 24,785.9 um2
================  ===================================  =====================  ====================

(``6_cts_tree`` is the tree stage's report before its timing repair, ``6_cts`` after it.) After the
tree, run m's worst setup endpoint before repair was the frontend's clock gate enable
(``u_frontend.u_clock_gate.u_cell/ENA``), and after repair the pilot generator's states
(``u_frontend.u_pilot.pilot[1]/D``); the repair worked on 431 of 2,157 failing endpoints and left
1,878. ``clk_cfg``'s mean insertion was 457.5 ps against ``clk_core``'s 439.2 ps at SS (+18.3 ps; run
l: +6.7 ps), over the 12.6 ps bound that ``make check-clocks`` holds.

Cell area by 40 um square after the tree (``6_cts.odb``; fillers and SRAMs left out; the same Tcl
count as in run l's record), in percent of the square::

              x 0-   40-   80-  120-  160-  200-  240-
    l y  80-120  45    57    69    75    71    84    36
    m y  80-120  38    47    59    69    64    75    46
    l y 120-160  40    57    63    73    66    75    52
    m y 120-160  45    50    52    64    57    64    49
    l y   0- 40   1     6     6     4     0     0     1
    m y   0- 40   1    16     6    37    40    32    30

The densest square (x 200-240, y 80-120 um) fell from 84% to 75%, and the placer put cells into the
core south of the band, east of the SRAMs (30 to 40%), which run l left empty.

The global route stage then stopped in the setup repair on placement parasitics, inside the
incremental route, at its first step (WNS -95.3 ps, 1,978 endpoints)::

    [ERROR GRT-0013] Net net63094 is not present in FastRouteCore structures when trying to merge with net net53665
    Error: global_route.tcl, 57 GRT-0013

Line 57 of ``flow/global_route.tcl`` is ``repair_timing -setup`` between ``global_route
-start_incremental`` and ``-end_incremental``. Its move sequence begins with buffer removal
(``UnbufferMove``), which merges two nets, and the incremental router did not know one of them. Run l
passed the same line; the flow's global route stage can stop here on another placement.

Run m2 repeated the global route stage alone on run m's tree database, in the same clone, with
``-skip_buffer_removal`` added to that line by hand (not committed). The stage ended (3,803 s) with
no error:

================  ===================================  =====================  ====================
stage             setup WNS / TNS at SS                hold SS / FF           cells, area
================  ===================================  =====================  ====================
7_grt_routed, m2  -99.1 ps / -20,513.4 ps              -14.4 / -15.0 ps
7_grt, m2         -89.7 ps / -31,196.0 ps              -20.9 / -30.8 ps       173,256, 24,843.1 um2
7_grt, l          -28.1 ps / -3,156.3 ps               -17.8 / -25.2 ps       173,249, 24,721.1 um2
================  ===================================  =====================  ====================

The global route needed 9 extra iterations to clear its overflow (run l: 3) and ended with none, at
1,738,498 um of wire. The setup repair worked on 395 of 1,978 failing endpoints and moved the worst
by 0.7 ps (``u_frontend.u_pilot.pilot[1]/D``). After the stage the densest square (x 200-240,
y 80-120 um) held 75% cells, as after the tree.

Reading
-------

- A lower density over the whole core thins the band by about nine points, but setup after the tree is
  75 ps worse, with the worst endpoints in the frontend and its pilot generators, and the two trees'
  means drift 18 ps apart. It is not the fix by itself. The demand has to fall where the violations are (the east third
  of the band) and nowhere else: padding or a density screen over those squares, or moving the logic
  that does not belong to the lane's columns out of them.
- With ``-skip_buffer_removal`` the global route stage's setup repair passed run m's placement
  (run m2). Whether it leaves run l's results unchanged has not been run; until then the flow keeps the
  line as it is.
