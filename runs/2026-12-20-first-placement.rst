First placement, 2026-12-20
===========================

The first runs of ``make flow`` on the full RTL, with the half-rate lane (``LANE_CYCLES = 2``, the
top's default), through synthesis, floorplan, scan replacement, slice placement, timing-driven global
placement, ``repair_design``, ``repair_timing`` and legalization. Timing is at SS with ideal clocks,
the 5% derates and the 28 ps setup uncertainty, from ``constraints/uleq_flow.sdc``. The RTL was taken
from the working tree at each run's start, so each commit below names the scripts, not an exact RTL.

Run a: the scan enable as a chain
---------------------------------

The placer's own repair strung the scan enable, which reaches all 17,952 scan flops, into a chain of 25
buffers, and every flop failed setup on its ``SE`` pin::

    [INFO GPL-0106] Timing-driven: worst slack -9.864185e-10
    5_design_repaired: WNS -1073.5 ps, TNS -7468688.2 ps
    [INFO RSZ-0094] Found 18073 endpoints with setup violations.
      1.93 ns  v u_covariance.u_bank_0.read_data[39]/SE (SDFHx1_ASAP7_75t_L)

The run was stopped in ``repair_timing``. Two changes followed. At the flow's functional periods the
scan enable now has five ``clk_core`` cycles (it changes only while the clocks run at the shift rate) and
``scan_mode`` is false-pathed as static; sign-off's own modes are unchanged. After global placement every
buffer is removed and ``repair_design -buffer_gain 4.0`` builds trees in place of chains. The
synthesis buffers are also removed before global placement.

Runs b and c: the interpolation sum
-----------------------------------

Both runs use the scripts after that fix. Run c is the same flow run again by ``make check-floorplan``
on newer RTL, with ABC aiming at 650 ps and the scan ports timed in functional mode. Its worst path is
the half-rate interpolation sum, from a registered product through the 34-bit complex sum and its
saturation (28 cells, all SLVT after repair)::

    Startpoint: u_lane.u_interpolate.antenna_g[0].u_interpolate.term_g[0].slot_g[0].multiply_g.half_rate_g.u_shared.product[4]
    Endpoint: u_lane.u_interpolate.antenna_g[0].u_interpolate.half_rate_sum_g.complex_g.hold_q[0]
       1090.91   data arrival time
        889.61   data required time
       -201.30   slack (VIOLATED)

The next paths are the same sum into the other bits of ``result_im`` and ``hold_q``, at -194 to
-201 ps. ``repair_timing`` was given 20% of the violating endpoints and stopped with
``[WARNING RSZ-0062] Unable to repair all setup violations``. The same netlist timed without wires has
no failing register path (its only misses were the reset paths below), so the loss is in placement. The
likely cause is the slice height east of the SRAMs: there each bit slice spreads over 46 rows of the full
core height instead of the band's 26, so the sum's carry and saturation cross far more distance within
one cycle. We have not yet measured that distance on the path.

A second finding is in the constraints: the bound on ``rst_cfg_n`` was one ``clk_core`` period, which
left 91 ps from the pin to ``s_axil_awready`` after its 850 ps output delay (-98.9 ps). Each reset is now
bounded by its own domain's period.

Run d: slices in the band
-------------------------

Run d keeps every column in the band's rows, 16 slices of 26 rows, east of the SRAMs too, and bounds
each reset by its own domain's period. It reused run c's netlist. The interpolation sum came down to
-101.9 ps, and the worst path moved to the front end::

    Startpoint: u_frontend.accumulate_first (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_frontend.power_working[4] (rising edge-triggered flip-flop clocked by clk_core)
    -104.39   slack (VIOLATED)

On that path ``repair_timing`` had strung 19 ``BUFx2`` rebuffer cells in series (``rebuffer49855`` to
``rebuffer49873``, about 22 ps each). On run d's database, removing the 100 rebuffer cells that touch
another one and running ``repair_timing`` once more gave -88.2 ps WNS and -24,457 ps TNS, in 658 s. The
flow now does the same. The early sign-off run (``signoff run signoff/uleq.toml --early``) on run d's
database passed lock, placement (taps), exceptions, constrained and sdc in both modes, and
``scripts/check_slices.tcl`` found all 9,863 lane registers on their scripted sites.

=========================  ===========  ===========  ===========  ===========
figure                     run a        run b        run c        run d
=========================  ===========  ===========  ===========  ===========
cells after synthesis      127,751      117,412      117,412      117,412
cell area after synthesis  17,299 um2   16,120 um2   16,123 um2   16,123 um2
flops                      17,934       17,960       17,960       17,960
SLVT share at synthesis    8.3%         8.1%         9.7%         9.7%
cells placed (no taps)                  136,089      136,159      136,046
cell area placed                        20,716 um2   20,724 um2   20,694 um2
SLVT share placed                       1.5%         2.0%         2.1%
utilization                             53.9%        53.9%        53.9%
global placement overflow                            0.0999       0.0999
WNS after repair_design    -1,073.5 ps  -574.1 ps    -536.9 ps    -404.2 ps
WNS placed                              -205.9 ps    -201.3 ps    -104.4 ps
TNS placed                              -197,060 ps  -141,350 ps  -86,838 ps
violating endpoints                     2,996        2,908        2,103
=========================  ===========  ===========  ===========  ===========

Run c took 214 s for synthesis, 195 s for the floorplan, 15 s for scan replacement, 15 s for slice
placement and 1,838 s for placement and repair, 38 minutes in all on 8 threads while other jobs ran.
Run d took 228 s, 17 s, 17 s and 1,687 s for the stages after synthesis.
``make check-floorplan`` passed on its database (utilization 53.9% of 50,478 um2, 21 M7 bundles holding
1,344 of 4,032 tracks), and failed as it should on a rotated SRAM and on narrowed bundles.

Not yet checked: hold (no clock tree), routing and IR drop.
Utilization already stands at 54% before the clock tree and hold buffers, so the outline will be short
of its target once they are in.
