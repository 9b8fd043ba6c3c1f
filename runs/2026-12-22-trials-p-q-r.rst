Density, clock tree and Doppler trials p, q and r, 2026-12-22
=============================================================

Three runs beside run o (``runs/2026-12-23-route-o.rst``), 8 threads, each stopped after the tree
stage. Trials p and r were changed by hand in a clone and are not in the flow; run q is a clean clone
of 69ad445.

Trial p: global placement density 0.58
--------------------------------------

After run n4's tree the densest 40 um square held 68.6% cell area against a placement density of 0.62,
so the cells grew by a factor of 1.106 from the placer's target to the tree. Kept below 65% after the
tree, the target would be at most 0.587. Trial p ran ``make grt`` on a clean clone of 69ad445 (the
Doppler lookup retimed) with ``place_density 0.58``.

=======================================  ==================  ==================
figure                                   run o (0.62)        p (0.58)
=======================================  ==================  ==================
densest square after placement           66.0%               63.3%
setup after placement, WNS / TNS         +0.4 / 0 ps         -39.7 / -181.5 ps
densest square after the tree            68.6%, 4 over 65%   65.8%, 1 over 65%
setup after the tree, WNS / TNS          -47.1 / -4,228.7    -158.6 / -34,865.4
hold after the tree, SS / FF             +25.7 / +8.6 ps     +13.2 / +3.0 ps
hold buffers                             1,736               1,503
=======================================  ==================  ==================

The placement's worst path ran from ``u_input.in_valid_q`` into the element register
(``u_input.element[121]``), and the tree's from ``u_frontend.pair0_valid`` into the enable of
``u_whitening.u_clock_gate.u_cell``, which the tree stage moves to the centroid of the whitening
unit's registers. The lower density spreads these long control nets more than it relieves the
squares, as run m found at 0.50. The trial was stopped at the start of global route and the flow keeps
0.62.

Trial r: one clock tree for gates and registers
-----------------------------------------------

The tree builder treats clk_core's clock gates as macros and builds them a tree of their own beside
the register tree, both from the root::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 142 sinks.
    [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 1721 sinks.

Paths between a free-running register and a gated one then share only the root buffer. Run o's worst
path after the tree, ``u_lane.u_combine.u_control.valid_q[1]`` to a partial sum of the combining
multiplier, is launched at 418.0 ps through five delay buffers on the register tree and captured at
339.1 ps behind a clock gate, with 7.6 ps of reconvergence credit. Trial r reran the tree stage on run
o's placed database with ``-no_insertion_delay``, which made one tree::

    [INFO CTS-0010]  Clock net "clk_core" has 1863 sinks.

=======================================  ==================  ==================
figure                                   run o               r
=======================================  ==================  ==================
leaf spread at SS, first round           -47.2 to +33.8 ps   -187.0 to +101.9 ps
leaf spread at SS, after three rounds    -18.0 to +55.1 ps   -143.9 to +84.4 ps
setup before repair, WNS / TNS           -80.3 / -55,426.8   -125.2 / -17,967.3
hold before repair, SS / FF              -66.6 / -51.9 ps    -96.3 / -74.8 ps
=======================================  ==================  ==================

Without the gates' insertion delay the builder no longer balances the gated branches against the free
ones, and the leaf delay buffers of the tree stage cannot close a spread of 290 ps. The trial was
stopped before its hold repair.

Noticed in run o: the tree stage's leaf balance rounds moved the latest leaves from +33.8 to +55.1 ps
after the mean while bringing the earliest from -47.2 to -18.0 ps, so the skew fell by 8 ps only.
Why the late end moves has not been looked into.

Run q: the Doppler lookup retimed
---------------------------------

Run q is ``make grt`` on a clean clone of 69ad445, whose Doppler unit registers the root lookup's index
before the table (reason: run n5's global route report, ``rsqrt_input_q[25]`` to
``u_rsqrt.table_value[0]`` at -39.5 ps). It was stopped in global route to free the machine for run s,
which holds the same RTL. Endpoints within 60 ps of failing at SS, timed on placement parasitics on
each tree database with run o's scripts:

=======================================  ==================  ==================
figure                                   run o (2a43591)     q (69ad445)
=======================================  ==================  ==================
setup after placement                    +0.4 ps             +1.1 ps
setup after the tree, WNS / TNS          -47.1 / -4,228.7    -47.3 / -7,709.5
hold buffers                             1,736               2,208
worst into ``u_rsqrt.table_value``       +4.5 ps             more than +60 ps
worst into ``rsqrt_input_q``             +8.6 ps             -17.4 ps
``u_engine_gate`` enable                 +31.9 ps            -15.6 ps
endpoints failing                        432                 761
=======================================  ==================  ==================

The lookup left the critical list, but the placement moved with the 12 added flops, and other Doppler
paths and the block's TNS came out worse. The worst path of the block is elsewhere in both runs.
