Band density trials n, 2026-12-22
=================================

Run l's detailed route left most of its violations in the east third of the lane's band, where cells
filled 84% of the densest 40 um square after the tree, while the core north and south of the band east
of the SRAMs (the flanks) held almost no cells. Run m showed that a lower placement density over the
whole core costs setup. These trials change where the cells go, and judge each change by
``make check-density`` (40 um squares at a 20 um step, cell area over row area, limit 65% after the
tree and hold repair) and by timing at placement, the tree and global route.

``base`` is ``make place`` of 8ec8089 on this machine, which reproduced run l's placement (159,758
cells, +0.1 ps); its tree stage (trial 0 of ``runs/2026-12-22-clock-tree-scan-order.rst``) reproduced
run l's. Each trial is a clone of the flow with the change made in it, 8 threads unless noted.

=====  ========================================================================================
run    change from base
=====  ========================================================================================
n1     the tracking file and both FIFO entry columns in the flanks (slices 0 to 7 south of the
       band, 8 to 15 north of it), to global route
n1r    n1 with ``-routability_driven`` global placement, to placement
n2a    only the FIFO entry columns in the flanks, and a density screen of 45% over the middle of
       the band (core x 80 to 273.24 um, y 60 to 140 um) during global placement, 6 threads
n2b    n2a with the screen over the whole band height (y 42 to 167.5 um), 6 threads
=====  ========================================================================================

Why the band is dense
---------------------

Cells by kind in the densest square of base's placement (die x 204.6 to 244.6 um, y 82.2 to
122.2 um), from a count of the placed database::

    logic (unnamed combinational cells)   6,478   880.4 um2
    flops u_lane.u_correct                  386   140.7 um2
    flops u_lane.u_output_fifo              377   137.4 um2
    flops u_lane.u_tracking                 246    89.7 um2

Flops by unit and zone after n1's tree showed the reference front end with 1,313 of its 4,272 flops in
the band east of the SRAMs and 777 in the north flank, and the Doppler unit with 753 of 1,104 in the
band. The west part of the band, between the SRAM rows, holds the front end's SRAM side, the
whitening unit and the lane's head, and global placement spills the rest of the front end east into
the band, next to it, rather than into the flanks.

Result
------

Density from ``make check-density`` on each database; setup at SS.

=====  =================  ===============  ========================  =========================
run    place: densest,    place: WNS /     tree: densest, squares    global route: WNS / TNS,
       squares > 65%      TNS              > 65%, hold buffers       hold SS / FF, overflow
=====  =================  ===============  ========================  =========================
base   77.8%, 21          +0.1 / 0 ps      84.6%, 39, 9,083          (run l) -28.1 / -3,156 ps,
                                                                     -17.8 / -25.2 ps, none
n1     71.5%, 20          -0.6 / -0.6 ps   76.0%, 40, 8,654          -29.6 / -2,769 ps,
                                                                     -18.0 / -12.7 ps, none
n1r    70.8%, 19          +1.5 / 0 ps
n2a    66.6%, 2           -140.0 /
                          -1,756 ps
n2b    69.1%, 1           -104.7 /
                          -119,142 ps
=====  =================  ===============  ========================  =========================

- n1 thinned the band's east third (the square of base's densest went from 77.8% to 65.1% at
  placement) but left the middle of the band dense along its whole length (67 to 71% from x 84 to
  224 um). Global route had no overflow after one extra iteration (run l: three).
- Routability-driven placement inflated cells by 0.17% and changed nothing that matters.
- The screen moved logic into the flanks. n2a's worst setup path is the whitening unit's root lookup
  (``u_whitening.root_argument[30]`` to ``u_whitening.u_rsqrt.table_value[5]``, -140.0 ps), whose
  logic the screen pushed away from its registers west of the SRAMs' east edge, where no flank can
  take it. n2b's screen over the whole band height cost setup across the lane (TNS -119 ns, worst
  in ``u_lane.u_combine``).
- An independent review of n1's change (``doc/design_review.rst``, rows 16 to 19) found that the
  tracking file in the flanks cut the slack of the correction loop's read index from 293.8 to 62.2 ps
  at placement. The tracking file therefore stays in the band from n2a on.

Decision
--------

The flow takes n2a's arrangement with the screen starting at the SRAMs' east edge (x = 110.6 um), so
that nothing west of it is pushed: ``density_screens`` in ``flow/settings.tcl`` (d44e16c).
