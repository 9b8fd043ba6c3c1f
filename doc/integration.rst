Integration notes
=================

``uleq`` is a flat hard macro of 282.624 x 213.84 um. The chip carries four instances, each fed by its
own slot-buffer port and feeding its own demapper. Elements enter on the west edge and equalized symbols
leave on the east edge, the register interface and the clocks come from the north, and scan from the
south. These notes give what the chip's top level must provide and what it may rely on. Ports and
registers are specified in ``interface.rst``.

The block is not signed off. The figures below that need a final database come from run ak
(``runs/2026-12-25-register-names-ak.rst``) or run aj (``runs/2026-12-24-rtl-mends-aj.rst``), whose
routes are clean, and each names its run. The views in ``build/views/`` of run ak pass ``make
check-views``.

Views
-----

``make views`` writes the hand-off views to ``build/views/``:

==================  ===========================================================================
view                content
==================  ===========================================================================
``uleq.gds``        the layout, streamed from the final database, with the SRAMs as empty cells
``uleq.lef``        the abstract, with the M7 bundles left free for the top
``uleq_ss.lib``     timing model at SS, 0.63 V, 100 C
``uleq_ff.lib``     timing model at FF, for hold
``uleq.v``          the scan-inserted netlist
``uleq.spef``       parasitics extracted from the final layout
``uleq_func.sdc``   the functional constraints, ``uleq_shift.sdc`` those of scan shift
``slices.tcl``      the placement script of the lane's bit-sliced registers, with
                    ``slice_rules.tcl`` and the site list ``slice_sites.txt``
==================  ===========================================================================

Each timing model is written by ``write_timing_model`` in a session of its own, with one corner
loaded, the final SPEF, and the functional SDC without a driving cell on the clock ports. Note that its
arcs are nominal. The block's 5% OCV derate and its clock uncertainty are not in them, so the chip must
apply its own derate and uncertainty to the model. Against the block's own sign-off, a model arc is
short by 5% of the path's data and clock delays together, and ``make check-views`` prints the derated
figure beside each arc that it compares. Each clock pin carries ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs with the block's earliest and latest insertion delay.

``make check-views`` reads every view back and fails on any missing file or mismatch:

- every port of ``uleq.v`` is a pin of the abstract and of both models, with the same direction and bus
  width, and neither has a signal pin that the netlist lacks,
- every pin lies on its edge and layer (table below), ``VDD`` and ``VSS`` lie on M9 alone, the outline
  is the die, and M1 to M9 all carry obstructions,
- no pin or obstruction of the abstract lies on M7 inside a bundle,
- both models have ``clk_core`` and ``clk_cfg`` as clock pins,
- for the worst port of ``s_axis``, ``m_axis`` and ``s_axil`` in each model, the model's setup or
  clock-to-output arc, timed by OpenSTA with the block as one cell, is within 5 ps (or 2% of a longer
  arc) of the block timed flat on ``uleq.spef`` under the same SDC without derates.

``make check-views-fault`` moves a pin to the wrong edge and puts an M7 obstruction into a bundle in a
copy of the abstract, removes one SDC, and requires the check to name all three.

Outline and pins
----------------

==========  ==================  ==================
item        x (um)              y (um)
==========  ==================  ==================
die         0 to 282.624        0 to 213.84
core        4.644 to 277.884    2.16 to 211.68
==========  ==================  ==================

Every signal pin is a rectangle on a track of its layer that touches the die edge, 0.24 um deep into
the block and 0.024 um wide. Positions are pin centres from the die's south-west corner. On the west
and east edges, bit b of every 16-bit field of a stream sits in bit slice b of the lane, slice b
spanning y = 44.28 + 7.83 b to 52.11 + 7.83 b um, so each slice holds five input or four output pins.
The handshakes sit in the middle slices.

==========================================  =====  =====  ==========================================
ports                                       edge   layer  position (um)
==========================================  =====  =====  ==========================================
``s_axis_tdata[16f+b]``                     west   M4     y 45.084 to 168.780, in slice b
``s_axis_tready``                           west   M4     y 106.284
``s_axis_tvalid``, ``s_axis_tlast``         west   M4     y 113.052, 114.204
``m_axis_tdata[16f+b]``                     east   M4     y 45.276 to 168.588, in slice b
``m_axis_tready``                           east   M4     y 106.140
``m_axis_tvalid``, ``m_axis_tlast``         east   M4     y 112.812, 114.108
``s_axil_awaddr[11:0]``                     north  M5     x 141.900 to 155.532
``s_axil_awvalid``, ``s_axil_awready``      north  M5     x 156.780, 158.028
``s_axil_wdata[31:0]``                      north  M5     x 159.276 to 197.772
``s_axil_wstrb[3:0]``                       north  M5     x 199.020 to 202.764
``s_axil_wvalid``, ``s_axil_wready``        north  M5     x 203.964, 205.212
``s_axil_bresp[1:0]``                       north  M5     x 206.460, 207.708
``s_axil_bvalid``, ``s_axil_bready``        north  M5     x 208.956, 210.204
``clk_cfg``, ``rst_cfg_n``                  north  M5     x 211.452, 212.700
``clk_core``, ``rst_core_n``                north  M5     x 213.900, 215.148
``s_axil_araddr[11:0]``                     north  M5     x 216.396 to 230.076
``s_axil_arvalid``, ``s_axil_arready``      north  M5     x 231.324, 232.572
``s_axil_rdata[31:0]``                      north  M5     x 233.772 to 272.316
``s_axil_rresp[1:0]``                       north  M5     x 273.516, 274.764
``s_axil_rvalid``, ``s_axil_rready``        north  M5     x 276.012, 277.260
``scan_in[k]``, ``scan_out[k]``             south  M5     x 143.292 to 275.868, in pairs by chain
``scan_en``, ``scan_mode``                  south  M5     x 207.564, 211.596, between chains 7 and 8
``VDD``, ``VSS``                            top    M9     straps over the core (Power)
==========================================  =====  =====  ==========================================

Buses run from bit 0 at the lower coordinate. No signal pin is above M5.

Routing over the block
----------------------

The block leaves one third of the M7 tracks to the chip's fronthaul buses. M7 runs north to south, with
track k at x = 0.016 + 0.064 k um. In each period of 192 tracks (12.288 um) from the die's west edge,
tracks 64 to 127 form a bundle, and the bundle's edges lie half a pitch outside its outer tracks. The
bundles run the die's full height. The block's router treats them as obstructions, and the abstract
must have no pin or obstruction in them. The block also leaves the track on each side of a bundle empty, because a wire there
would come closer to the bundle than the M7 spacing.

=======  ==========  ==========  ============
bundle   x from      x to        M7 tracks
=======  ==========  ==========  ============
0        4.080       8.176       64 to 127
1        16.368      20.464      256 to 319
2        28.656      32.752      448 to 511
3        40.944      45.040      640 to 703
4        53.232      57.328      832 to 895
5        65.520      69.616      1024 to 1087
6        77.808      81.904      1216 to 1279
7        90.096      94.192      1408 to 1471
8        102.384     106.480     1600 to 1663
9        114.672     118.768     1792 to 1855
10       126.960     131.056     1984 to 2047
11       139.248     143.344     2176 to 2239
12       151.536     155.632     2368 to 2431
13       163.824     167.920     2560 to 2623
14       176.112     180.208     2752 to 2815
15       188.400     192.496     2944 to 3007
16       200.688     204.784     3136 to 3199
17       212.976     217.072     3328 to 3391
18       225.264     229.360     3520 to 3583
19       237.552     241.648     3712 to 3775
20       249.840     253.936     3904 to 3967
21       262.128     266.224     4096 to 4159
22       274.416     278.512     4288 to 4351
=======  ==========  ==========  ============

Between the bundles, M7 carries the block's signals and one VDD and VSS strap pair on each period
boundary. M8 and M9 carry the block's power grid and are closed to the chip's signals over the block.
On run ak's final database no signal shape lies in a bundle (``make check-m7-routes``), and its
abstract, written by ``make views``, passes ``make check-views``. Run l's one-pass route had left 279.

Power
-----

``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide, running over the core from y = 2.151 to
211.689 um. There are eleven of each, every 24.576 um, with their west edges at x = 18.044 + 24.576 k
(``VDD``) and x = 14.844 + 24.576 k (``VSS``), k = 0 to 10. The chip's grid must land on every strap.

The specification allows a static drop of 2% per rail inside the block, counted with 2.5 mW for each
SRAM, from the block's M9 pins to its cells. The chip's grid adds its own drop above those pins, and
the two add up, so the chip must budget its drop beside the block's 2%.

=======================================  ==============================================================
figure                                   value
=======================================  ==============================================================
power at the ``workload`` activity       109.9 mW at TT (run ak); run aj: 110.2 mW, of which sign-off
                                         reported 49.5 mW as the nine SRAMs' power
static IR drop, each rail                1.66% on ``VDD`` (11.6 mV) and 1.87% on ``VSS`` (13.1 mV) (run
                                         ak); run aj: 1.66% and 1.88%, the worst at the SRAM clock
                                         buffers near (95.6, 211.4) um
=======================================  ==============================================================

The power check simulates the final netlist on the testbench's ``workload`` run, eight carriers at the
full input rate with the output never stalled. ``signoff/uleq.toml`` takes the activity from 10 to
180 us of that run, inside the sustained stream, which is accepted from 0.2 to 192.5 us and gives its
first output at 1.2 us.

Clocks
------

``clk_cfg`` must be the chip's divide-by-two of ``clk_core``, with rising edges aligned at the block's
pins. The block times the two as one family, and no path between them is false. Each has its own tree
from its pin, and the SRAMs' clock pins are on the ``clk_core`` tree. A chain of buffers at the root of
``clk_cfg`` brings its mean insertion delay to that of ``clk_core`` within half a buffer at SS and at
FF, so the chip must deliver both edges at the block's pins together.

Insertion delays from each clock pin to the register and SRAM clock pins, from ``make check-clocks`` on
run ak's final database and its extraction (``runs/2026-12-25-register-names-ak.rst``; clean route,
not signed off):

============  ======  ========  =========  ========
clock         corner  min (ps)  mean (ps)  max (ps)
============  ======  ========  =========  ========
``clk_core``  SS      282.5     325.1      358.5
``clk_core``  FF      185.9     209.4      231.4
``clk_cfg``   SS      322.8     330.2      338.8
``clk_cfg``   FF      202.4     209.0      214.7
============  ======  ========  =========  ========

Run l's one-pass route read 430.9 ps (SS) and 267.7 ps (FF) for ``clk_core``'s mean. The top balances
its clock pins to the mean. Both clocks run at 200 MHz during scan shift.

Resets
------

Each domain has its own reset pin, asserted low and asynchronously at any time, and released inside
the block through a two-flop synchronizer, so the chip needs no release timing. The domain's flops are
cleared synchronously by the synchronizer's last stage, which rises on the second clock edge after the
pin falls. The clock must therefore run during a reset, and a reset must stay low for at least four
cycles of its clock. The register bank's pending applies are also cleared by the stage before the last,
one edge earlier than the rest of the bank. The testbench holds ``rst_core_n`` low for eight cycles and
``rst_cfg_n`` for six.

==============  ==================================  =================================================
pin             while asserted                      after the reset, with the other domain running
==============  ==================================  =================================================
``rst_core_n``  ``s_axis_tready`` and               The lane and the output FIFO are empty and every
                ``m_axis_tvalid`` fall at once and  carrier is inactive until its configuration is
                stay low. An output not yet taken   applied again. Elements are dropped up to and
                is lost.                            including the first accepted ``tlast``. The
                                                    counters and Doppler states are reset. The
                                                    register bank keeps its contents and pending
                                                    applies, and AXI4-Lite keeps working.
``rst_cfg_n``   The AXI4-Lite ready and valid       The registers hold their reset values and no
                outputs fall at once and stay low.  apply is pending. The core, its shadows and the
                A response not yet taken is lost.   element stream are unaffected.
==============  ==================================  =================================================

``scan_mode`` high bypasses both synchronizers, so the tester drives each domain's reset from its pin.

Port timing
-----------

The budgets are the specification's, set in ``constraints/ports_*.tcl`` and held by
``signoff/uleq.limits.toml``. Each is the delay outside the block, counted from the mean clock arrival
at the block's registers. When the top balances the block's clock pins early by the mean insertion
delay (Clocks), its own logic on each side of a port has the budget below. The block is timed with a
``BUFx4_ASAP7_75t_L`` driving every input and 5 fF on every port, so the chip's drivers must be at
least as strong and its loads no larger. Minimum input and output delays are 0, so hold is checked
against the same edge.

=====================================  ========  ==========================  =========================
ports                                  clock     functional mode             scan shift (5,000 ps)
=====================================  ========  ==========================  =========================
``s_axis_tdata``, ``s_axis_tvalid``,   clk_core  470 ps in and out           as functional
``s_axis_tlast`` (in),
``s_axis_tready`` (out)
``m_axis_tdata``, ``m_axis_tvalid``,   clk_core  376 ps in and out           as functional
``m_axis_tlast`` (out),
``m_axis_tready`` (in)
``s_axil_*``                           clk_cfg   850 ps of the 1,882 ps      as functional
                                                 period, in and out
``scan_in``, ``scan_out``              clk_core  376.4 ps (40% of 941 ps)    2,000 ps (40%)
``scan_en``                            clk_core  held at 0                   2,000 ps
``scan_mode``                                    held at 0                   held at 1, static
``rst_core_n``, ``rst_cfg_n``                    asserted within one period  as functional
                                                 of the domain's clock at
                                                 every clear, no hold
=====================================  ========  ==========================  =========================

Setup uncertainty is 28 ps and hold uncertainty 8 ps in both modes. ``m_axis_*`` and ``s_axis_tready``
leave the block from flops.

Scan
----

Every flop is a scan flop in one of 16 chains, except the four flops of each reset synchronizer.
Chain k runs from ``scan_in[k]`` to ``scan_out[k]`` and holds flops of one clock domain. The chains are
stitched by location after placement and again in clock tree order by the tree stage
(``flow/scan_restitch.tcl``), which cuts each domain's list into chains that differ by one flop at most.
Later stages keep them. ``SDFH`` has only an inverted output, so the data inverts at every stage, and a
chain of odd length returns the pattern at ``scan_out[k]`` inverted. The lengths are those that ``make
check-scan`` and ``make scan-flush`` read from the final database and netlist of run ak:

============================  ============  ========  ===================
chains                        clock domain  flops     at ``scan_out[k]``
============================  ============  ========  ===================
0, 4, 5, 7, 9, 13, 14         ``clk_core``  1,163     inverted
1, 2, 3, 6, 8, 10, 11, 12     ``clk_core``  1,164     as shifted in
15                            ``clk_cfg``   564       as shifted in
============================  ============  ========  ===================

A full load takes 1,164 shift cycles, 5.8 us at 200 MHz.

In shift (``constraints/uleq_shift.sdc``) both clocks run at 5,000 ps, ``scan_mode`` is held high and
``scan_en`` is free. ``scan_en`` also enables every clock gate, so a shift reaches every flop.
``scan_mode`` must be static during a test and low in functional use, and ``scan_en`` low in
functional use.

SRAM model
----------

The nine SRAMs are the ASAP7 kit's ``fakeram_256x64``: an abstract of 16.72 x 42.0 um with its pins
on M4, one Liberty view for every corner, and no layout, so ``uleq.gds`` holds them as empty cells and
the chip must supply a 256x64 SRAM with the same footprint and pins. The block times the SRAM's single
view with a derate of 10% either way in place of its own corners. Every timing figure through an SRAM,
in the block and in its timing models, is therefore an estimate.

What is not signed off
----------------------

``signoff/pending`` holds each open item with its figure. On run ak's final database
(``runs/2026-12-25-register-names-ak.rst``), in a whole sign-off run that ends ``SIGNOFF OPEN`` with
these three items open:

==================  =================================================================================
item                state
==================  =================================================================================
setup and hold      setup -0.032 ps at SS in ``func`` (1 endpoint); every hold item passes, worst
                    +8.1 ps at FF
electrical          slew over 320 ps at 80 to 95 clock gate test-enable (SE) pins, worst 487.6 ps at FF
RTL comparison      119 registers differ and 143 stay undecided, through 4 registers of a state
                    machine that synthesis recoded and 45 RTL registers without a partner; equivalence
                    with the synthesized netlist, crossings and the bench on both netlists pass
IR drop and power   pass: static drop 1.66% on ``VDD`` (11.6 mV) and 1.87% on ``VSS`` (13.1 mV) at
                    109.9 mW
LVS                 passes (the kit has no LVS deck: metal and vias traced to the cells' pins)
DRC                 passes (the kit's deck on 128 of the die's 638 windows, sign-off's draw)
routing, placement  pass (routing 6 of 6 rule items), and so do grid, macros, parasitics and corners
clocks              passes (16 of 16); ``make check-clocks`` passes (skew 76.0 ps at SS, 45.5 ps at FF)
SDC checks          sdc, constrained and exceptions pass
==================  =================================================================================

Until these close, every view here comes from a database that is not signed off.
