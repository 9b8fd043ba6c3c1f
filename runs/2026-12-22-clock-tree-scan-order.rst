Clock tree and scan order trials, 2026-12-22
============================================

Run l's tree stage added 9,083 hold buffers, most of them on scan hops, and every hold miss at its
sign-off was a scan hop from a pilot state register to a tracking file entry, across units and clock
gates. Its tree had 74.0 ps of skew at SS after the stage and 110.3 ps on the final extraction, against
the 94 ps budget of ``make check-clocks``. These trials ran the clock tree stage alone on run l's
placement (``make place`` of 8ec8089, which reproduced run l's 159,758 cells and +0.1 ps), each with
``flow/cts.tcl`` in a scratch copy, 6 threads.

Changes
-------

- Scan chains are stitched again after the tree (``flow/scan_restitch.tcl``). Each domain's flops are
  ordered by a depth-first walk of its tree from the clock port, leaf net by leaf net, then cut into
  the domain's chains. With placement's stitch by location 72% of the hops changed leaf net, with tree
  order 8%.
- Each clock gate moves to its registers' centroid before the tree (142 gates, 22.2 um on average).
- The clock is estimated and routed on M4 to M6, not M4 to M7, so that no clock wire enters the free
  M7 tracks between the bundles. Leaf clusters take up to 16 flops within 25 um, with a buffer at least
  every 80 um. The builder's ``-balance_levels`` was dropped: this OpenROAD reports it as obsolete
  (CTS-0132).
- Leaves more than 15 ps early at SS get a delay buffer, and port registers more than 7.5 ps from
  their clock's mean move to a leaf of the same branch within 25 um that is nearer the mean.

Result
------

Figures from the stage's own reports; clock figures from ``make check-clocks`` on each database.

=====================================  ===================  =================  ===================
figure                                 trial 0, unchanged   trial 2, restitch  trial 4, all
=====================================  ===================  =================  ===================
clk_core at SS, min / mean / max       391.2 / 434.6 /      same               382.3 / 404.8 /
                                       465.2 ps                                442.0 ps
clk_core skew at SS / FF               74.0 / 60.4 ps       74.0 / 60.4 ps     59.7 / 58.9 ps
clk_cfg from clk_core, SS / FF         +6.7 / +0.4 ps       +6.7 / +0.4 ps     +3.2 / +2.9 ps
worst port register from mean, SS/FF   +26.6 / +15.8 ps     -24.8 / +13.4 ps   +18.8 / +22.7 ps
hold buffers                           9,083                2,058              1,747
hold WNS at SS / FF                    +11.2 / +0.6 ps      +14.9 / +6.9 ps    +9.9 / +7.1 ps
setup WNS / TNS at SS                  -12.3 / -37.9 ps     -21.3 / -1,400.6   -24.6 / -547.8 ps
slew violations                        12                   55                 0
cells                                  172,953              166,014            164,493
cells from clock pin to flop           12 to 15             12 to 15           9 to 13
stage time                             1,104 s              854 s              1,096 s
=====================================  ===================  =================  ===================

Trial 0 reproduces run l's tree stage to the picosecond. Trial 2's slew misses are the new long hops
from the last flop of a chain to its scan port, which the final version buffers with
``repair_design``. On trial 4 the densest 40 um square after the tree is 81.8% (31 squares above
65%), against trial 0's 84.6% (39): fewer hold buffers alone do not thin the band. ``make
check-clocks``, ``check-scan``, ``check-slices`` and the scan flush (on a
netlist written from trial 4's database) pass.

Open
----

- Setup after the stage is 12 ps worse than trial 0's. The worst path is ``u_input.in_valid_q``
  through its buffered fan-out into ``u_input.element[42]``. In an intermediate trial the worst
  endpoint before repair was a clock gate's enable, so moving the gates probably lengthens their
  enable paths. Not investigated further.
- A late leaf was not moved up a level: that loaded a gate's output and made its whole branch about
  170 ps late. ``u_input.transfer_q`` stays the worst port register.
- The SRAMs are now the latest clock pins (COV2 37 ps after the mean at SS). Two other feeds made them
  later, so the SRAM step is unchanged.
- ``flow/common.tcl`` still estimates clock wires on M5 alone for every stage; the tree stage sets
  M4 to M6 for itself. The global route stage times on its routes, so only ``make check-clocks`` on a
  database before global route reads the older model.
- The tree options were chosen on a quick placement without timing, not on the flow's own.
- Skew growth after routing (74 to 110 ps in run l), hold on scan hops at FF on extraction and the
  clock's room on M4 to M6 can only be judged on a routed database.
