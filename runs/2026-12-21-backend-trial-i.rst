Clock tree and global route of run i, 2026-12-21
================================================

Run i's placed database (3f80e49, ``runs/2026-12-21-placement.rst``) taken through ``make cts`` and
``make grt`` in a folder of its own, with the flow of 5483be7 (global-route adjustments of a tenth on
M5 and M7, the worst tenth of the nets resistance-aware), 8 threads. The machine that ran it was
replaced before detailed routing ended, and its logs went with it: the figures below are the ones read
off the logs while the run went on. Detailed route, final, GDS and sign-off were not reached.

Clock tree
----------

The tree took 1,225 s. Before repair the tree timed at -80.9 ps at SS; the repair after the tree
(setup and hold at SS and FF, SDC read again with the tree built) ended at:

==========================  ==================
figure                      run i, 6_cts
==========================  ==================
setup WNS / TNS at SS       -39.6 ps / -106.6 ps
hold WNS at SS / FF         +15.3 ps / +3.3 ps
hold buffers                8,115
slew violations left        2
cells / cell area           172,022 / 24,654.9 um2
SLVT share                  2.9%
clk_cfg delay buffers       12 (BUFx4), -3.6 ps from clk_core's mean insertion at SS
==========================  ==================

The 8,115 hold buffers are 5% of the cells. Where they sit was not read before the logs were lost.

Global route
------------

With the settings of 5483be7 the route needed about nine extra iterations to clear the overflow in
the lane's columns (x = 220 to 235 um), as run g's trial did on run f's tree. On the routed
parasitics, before repair:

==========================  ==================
figure                      run i, 7_grt routed
==========================  ==================
setup WNS / TNS at SS       -22.4 ps / -2.09 ns
hold WNS at SS / FF         +3.6 ps / -3.0 ps
wire length (GRT-0018)      1,628,663 um
repair_design               21 slew and 1 capacitance violations, 26 buffers
==========================  ==================

The run was in its incremental route after repair when it was cut off, so the repaired figures of
``7_grt`` were not read. The next full run is ``make signoff`` from a clean checkout, which redoes
every stage.
