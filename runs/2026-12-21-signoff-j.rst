Full run j, 2026-12-21
======================

Run j is ``make signoff`` on a clean clone of edf206a with an empty build folder, 8 threads. Its
stages through global route repeat run i to the cell, since the RTL and the flow up to that point are
the same. The run did not reach the end. Detailed routing needs more memory than the machine has, and it had
57,878 violations after its first pass and 33,771 part way through the second, when it was stopped.
No routed database, GDS, views or sign-off result exists, and ``signoff/pending`` keeps every check
that needs them open.

Stages
------

=============  =========  ===================================  ==============  ==================
stage          time       setup WNS / TNS at SS                hold SS / FF    cells, area
=============  =========  ===================================  ==============  ==================
1_synth        90 s                                                            142,339, 18,422.7 um2
5_place        993 s      -3.8 ps / -64.1 ps                                   159,738, 23,144.5 um2
6_cts          834 s      -39.6 ps / -106.6 ps                 +15.3 / +3.3    172,022, 24,654.9 um2
7_grt          3,634 s    -10.9 ps / -28.4 ps                  +15.6 / +5.5    172,768, 24,717.8 um2
=============  =========  ===================================  ==============  ==================

Global route ended with no overflow after 9 extra iterations and 1,628,663 um of wire. On its
parasitics before repair the run read -22.4 ps at SS and -3.0 ps of hold at FF; the repair after the
route left no slew, capacitance or fanout violation::

    7_grt_routed ss: setup WNS -22.4 ps, TNS -2094.8 ps; hold WNS 3.6 ps, TNS 0.0 ps
    7_grt_routed ff: setup WNS 187.2 ps, TNS 0.0 ps; hold WNS -3.0 ps, TNS -6.3 ps
    7_grt ss: setup WNS -10.9 ps, TNS -28.4 ps; hold WNS 15.6 ps, TNS 0.0 ps
    7_grt ff: setup WNS 182.8 ps, TNS 0.0 ps; hold WNS 5.5 ps, TNS 0.0 ps

The clock means moved with the routed parasitics. clk_cfg was +7.7 ps from clk_core at SS and
-10.5 ps at FF after the tree, and +15.4 ps (445.0 against 429.6 ps) and -5.3 ps after global route,
so the SS figure is now past its bound of about 12.7 ps as well.

Detailed route
--------------

The first attempt stopped at once, because OpenROAD 26Q2 takes the routing layers from
``set_routing_layers`` alone::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

66fcb03 drops the two options. The clone was moved to 66fcb03, whose other change (the sign-off
time-outs) is not an input of any stage, so make redid the route stage alone.

The second attempt was killed by the kernel at 70% of the first pass, with 49 GB resident on a machine
of 47 GB and no swap::

    Completing 70% with 23667 violations.
        elapsed time = 00:34:30, memory = 42735.77 (MB).
    Out of memory: Killed process 13560 (openroad.bin) total-vm:49784424kB, anon-rss:49009176kB

The third attempt ran with a 40 GB swap file added to the machine (not part of the project). Its first
pass took 69 minutes and peaked at 47.8 GB::

    [INFO DRT-0199]   Number of violations = 57878.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    644      0   2740      0   1026      0   1810      0
    EOL                  0      0    976      0    324      0    860      0    624      0    288      0     99
    Metal Spacing       86      0    522      0   2122      0    924      0   1783      0   1378      0   1271
    Recheck              9      0   2143      0   2302      0   2712      0   2295      0   1195      0    234
    Short                0      2   1280     52    703     64    808    273   3005    237   2209    194   2388
    eolKeepOut           0      0   7170      0   1166      0   4328      0   3626      0   1616      0    390
    [INFO DRT-0267] cpu time = 08:24:56, elapsed time = 01:09:08, memory = 46230.26 (MB), peak = 47777.33 (MB)

The second pass ran partly in swap, at about 46 GB resident and up to 19 GB swapped. It had brought
the count down to 33,771 at 60% of its regions after 60 minutes, and was stopped at 70% after 68
minutes, so the route stage wrote no database::

    Completing 30% with 44237 violations.
    Completing 60% with 33771 violations.
        elapsed time = 01:00:03, memory = 46502.07 (MB).
    Completing 70% with 33771 violations.
        elapsed time = 01:08:00, memory = 46005.30 (MB).

Diagnosis
---------

- Memory follows the size of the design. After the first pass the router held about 2.1 million vias
  and 1.36 million um of wire for 172,768 cells, three times the specification's estimate of 52,000.
  The sign-off command's notes on closing (ASAP7, at 20,000 cells and more) give 19 GB for a flat
  block of 59,000 cells.
- The violations are spread over M2 to M7, with shorts mostly on M5 to M7. Global route kept only a
  tenth of M5 and M7 (5483be7), which kept critical nets off detours but leaves the detailed router
  little room on the two layers that the lane's columns need most. The DRC report is written every
  tenth pass, so where the violations lie was not read.
- The core holds the cells and SRAMs at 57.8% after the tree, against the 54% of the plan. Run f's
  placement had the lane's columns at 87 to 99% (``runs/2026-12-20-global-route.rst``); run j's
  local density was not read.

Next
----

- Build the outline derived from this run (``doc/floorplan.rst``, 54.1% in a core of 273.24 x
  209.52 um), and judge it at global route by the extra iterations it needs.
- Give M5 and M7 a fifth of their tracks back at global route, and compare the first pass's
  violations.
- Route on a machine with 64 GB or more, or with the swap file, until the cell count comes down.
- The ECO stage after detailed routing (setup and hold on extracted parasitics, incremental route)
  waits for a routed database.

Not run: the final stage, GDS, views, ``signoff run`` whole, and the project's checks on a final
database (scan flush, slices, Vt share, scan structure, clock trees and M7 routes on the final
netlist).
