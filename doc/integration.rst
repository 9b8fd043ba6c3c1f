Integration notes
=================

``uleq`` is a flat hard macro. The chip carries four instances, each fed by its own slot-buffer port and
feeding its own demapper. These notes give what the chip's top level must provide and what it may rely
on. Ports and registers are in ``interface.rst``, the floorplan in ``floorplan.rst``.

Views
-----

``make views`` writes the hand-off views under ``build/views/``:

==================  ===========================================================================
view                content
==================  ===========================================================================
``uleq.gds``        the layout, streamed from the final database
``uleq.lef``        the abstract, with the M7 bundles left free for the top
``uleq_ss.lib``     timing model at SS, 0.63 V, 100 C
``uleq_ff.lib``     timing model at FF, for hold
``uleq.v``          the scan-inserted netlist
``uleq.spef``       parasitics of the final layout
``uleq_func.sdc``   the functional constraints, ``uleq_shift.sdc`` those of scan shift
``slices.tcl``      the placement script of the lane's bit-sliced registers
==================  ===========================================================================

Each timing model is written in a session of its own with one corner loaded, from an SDC without a
driving cell on the clock ports. Figures that rest on the SRAM's abstract timing view are estimates.

Clocks
------

``clk_cfg`` must come from the chip's divide-by-two of ``clk_core`` with rising edges aligned at the
block's pins. The two clocks are timed as one family inside the block, and no path between them is
false. The top must keep the skew between the two pins within its own budget for paths into and out
of the block. The block's clock trees are built to a common insertion delay, given in the run record of
the signed-off database.

Both clocks enter on the north edge. Scan shift runs both at 200 MHz.

Resets
------

``rst_core_n`` and ``rst_cfg_n`` may be asserted at any time, asynchronously. Each is released inside the
block through its own synchronizer, so the top needs no release timing. A reset must stay low for at
least four cycles of its clock to reach every flop of its domain. The behaviour of a reset of one domain
alone is given in ``interface.rst``. ``scan_mode`` bypasses both synchronizers during test.

Port timing
-----------

The budgets below are the specification's. They count from the mean clock arrival at the block's
registers.

=================  =========================  ===================================================
ports              budget                     reason
=================  =========================  ===================================================
``s_axis_*``       470 ps in and out          the slot buffer is across the die
``m_axis_*``       376 ps in and out          the demapper is adjacent
``s_axil_*``       850 ps of the 1,882 ps     configuration bus
                   ``clk_cfg`` period
=================  =========================  ===================================================

Inputs are taken into flops after at most one level of logic, and outputs leave from flops.

Pins
----

Element inputs are on the west edge, outputs on the east edge, AXI4-Lite, clocks and resets on the north
edge over its east half, and scan on the south edge. Layers and positions are in ``floorplan.rst``.

Routing over the block
----------------------

One third of the M7 tracks is reserved for the chip's fronthaul buses. The block uses none of them, and
the abstract leaves them free: bundles of 64 tracks in every 192 (12.288 um period, 4.096 um per bundle)
across the whole width, from the die's west edge. M8 and M9 carry the block's power grid and are not
available for signals over it.

Power
-----

The supply pins are ``VDD`` and ``VSS`` on M9 straps. The specification allows a static drop of 2% per
rail inside the block, counted with 2.5 mW for each SRAM. The chip's grid and bumps add their own drop
on top of this one, so the chip's budget must leave 2% to the block.

Scan
----

Full scan in 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``) on the south edge, stitched by location,
each chain inside one clock domain. The reset synchronizers' flops are the only flops outside the
chains. ``scan_mode`` must be static during a test and low in functional use. ``scan_en`` also enables
every clock gate, so a shift reaches every flop.
