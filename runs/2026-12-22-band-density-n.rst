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
n2d    n2a's screen from x = 110.6 um with a global placement density of 0.56, 6 threads; stopped
       in its last repair at -65.7 ps with 1,270 failing endpoints, to free the machine
n3     ``make grt`` on a clean clone of 8b50bd9: the FIFO entries in the flanks, the screen of 45%
       from the SRAMs' east edge (x = 110.6 um), the retimed pilot generator and the new clock tree
       stage; stopped after the tree for run n5
n4     ``make grt`` on a clean clone of bf60851 (n3 with the whitening lookup retimed); its global
       route stage stopped with GRT-0013 and ran again by hand with 3b4f872's script on the same
       tree database (the tree stage's inputs differ only in the unused ECO settings)
n5     n4 with the screen at 55% instead of 45% (2d32a6c, changed by hand, not committed)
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
n3     65.2%, 1           -86.8 /          68.6%, 4, 1,713
                          -1,048 ps
n4     66.0%, 1           +0.4 / 0 ps      68.6%, 4, 1,736           -45.7 / -10,639 ps,
                                                                     +24.2 / -17.6 ps, none
n5     65.6%, 1           -5.6 / -69 ps    68.3%, 4, 2,166           -39.5 / -4,560 ps,
                                                                     +0.3 / -33.7 ps, none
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

- n3 brought the densest square after the tree from 84.6% to 68.6%, with 1,713 hold buffers against
  9,083. Its worst setup after the tree is again the whitening unit's root lookup (-94.4 ps, TNS
  -7,170 ps), now as a path of the RTL: the lookup had 54 ps to spare without wires. The lookup
  was retimed in the RTL (bf60851) with this report as the reason. ``make check-clocks`` passes
  (clk_core skew 79.0 ps at SS, 72.9 ps at FF; clk_cfg +4.1 ps). The cell area by square after the
  tree shows the 45% screen overshooting: the middle of the band east of the SRAMs holds 39 to 55%
  and its east end 5 to 20%, while the north flank and the top of the band reach 64% and the west
  part of the band, where the screen pushed logic, 69%::

      y\x      5     25     45     65     85    105    125    145    165    185    205    225    245
        182      -      -      -      -  26.3%  57.2%  58.8%  54.0%  56.6%  59.4%  62.9%  63.3%  51.6%
        162  27.0%  30.8%      -  33.6%  41.2%  61.5%  61.7%  56.4%  58.0%  60.4%  63.1%  63.9%  56.8%
        142  53.3%  54.0%  57.4%  57.4%  58.1%  62.8%  62.4%  59.3%  59.2%  61.6%  64.5%  63.2%  54.9%
        122  62.1%  62.2%  60.5%  63.4%  61.3%  56.7%  54.0%  49.2%  49.0%  53.1%  54.3%  47.4%  32.6%
        102  59.8%  61.5%  59.4%  66.9%  63.8%  52.2%  48.2%  40.8%  42.7%  46.6%  46.3%  38.9%  18.6%
         82  49.7%  58.9%  58.8%  68.6%  66.6%  54.4%  51.1%  44.4%  47.0%  49.9%  49.5%  42.5%  20.2%
         62  51.0%  60.4%  58.4%  65.0%  63.1%  51.4%  45.8%  41.2%  42.1%  44.9%  44.7%  31.7%  11.4%
         42  56.3%  59.5%  57.0%  60.9%  60.8%  56.4%  53.8%  49.9%  50.1%  52.8%  48.9%  26.4%   5.6%
         22  44.0%  51.5%  55.7%  49.5%  52.2%  61.9%  60.5%  56.8%  55.1%  53.5%  52.7%  34.9%  10.9%
          2      -  29.5%  40.4%  20.4%  31.3%  52.1%  50.8%  45.1%  33.1%  26.8%  38.7%  38.0%  16.1%

  (lower left corner of each square in die um; a dash where rows cover less than a quarter of the
  square).

- n4's global route stage stopped in its setup repair, inside the incremental route, as run m's did::

      [ERROR GRT-0013] Net net54748 is not present in FastRouteCore structures when trying to merge with net net52787
      Error: global_route.tcl, 57 GRT-0013

  With buffer removal left out of that repair (3b4f872, as run m2 did by hand) the stage ended. n5's
  placement passed the same line without the change.
- Both global routes ended without overflow, but after 11 (n4) and 9 (n5) extra iterations, against 1
  for n1; M3 is the fullest layer at 50% (n4). Wire length rose from n1's 1,639,269 um to 1,746,840
  um (n4) and 1,697,567 um (n5): the screen moves logic away from the lane's registers.
- Setup after global route is -45.7 ps at SS in n4 (worst ``u_frontend.residual_e[1]`` to
  ``u_frontend.product_sum_q[87]``, then ``u_covariance.front_bank_q[5]`` to
  ``u_frontend.cov_write_data[26]``) and -39.5 ps in n5 (the Doppler unit's own root lookup,
  ``u_doppler.u_datapath.rsqrt_input_q[25]`` to ``u_rsqrt.table_value[0]``, which kept one stage).
  Run l had -28.1 ps here. Hold at FF is -17.6 ps (n4) and -33.7 ps (n5); the ECO stage is where it
  is to be closed on extracted parasitics.
- The global route stage peaked at 5.9 GB and took 2,332 s (n4) and 2,362 s (n5); placement 916 to
  1,334 s and the tree 1,223 to 1,279 s, with other runs sharing the machine.
- After the tree the densest squares (68.3 to 68.6%) lie in the band west of the SRAMs' east edge (x
  64.6 to 124.6 um), where the lane's head, the whitening unit and the front end's SRAM side meet and
  the screen pushes from the east; the middle of the band east of the SRAMs is at 39 to 55%. The
  65% measure is not met.

Next
----

- The screen overshoots: the next trial should spread the screened logic east (the band's east end
  and the south flank east of x = 215 um are nearly empty) rather than west, for example by a screen
  only over the busiest columns or by moving the eastern columns apart, and it should judge the west
  band's 68%.
- Retime the Doppler unit's root lookup as the whitening unit's was (run n5's report line), and look
  at the front end's residual product sum (run n4's).
- Detailed routing has not been run on any database of this flow.

Decision
--------

The flow takes n2a's arrangement with the screen starting at the SRAMs' east edge (x = 110.6 um), so
that nothing east of the SRAMs' west part is pushed into it: ``density_screens`` in
``flow/settings.tcl`` (d44e16c), at 45%. n5's 55% gave 6 ps better setup after global route but 16 ps
worse hold at FF and the same density; the setting stays at 45% until a trial of the next list
decides.
