Clock gate copies, runs u and w, 2026-12-23
===========================================

Runs u and w rebuild the clock tree on run s's placed database (ab7f450, 160,972 cells) and take it
through global route, 4 threads each, beside the detailed route of run s (``runs/2026-12-23-route-t.rst``).

Cause
-----

The tree builder treats a clock gate with a tree below it as a macro sink. In run s it built
``clk_core`` as two trees from the root, one for the 142 gates and one for the 1,721 free-running
registers, and gave the register tree five delay buffers at its top to match the gates' subtrees::

    [INFO CTS-0011]  Clock net "clk_core" for macros has 142 sinks.
    [INFO CTS-0011]  Clock net "clk_core_regs" for registers has 1721 sinks.

A path between a free and a gated register, or between two gates, then shares only the root buffer,
and the 5% derates apply to both full clock paths. Run o's worst path after the tree got 7.6 ps of
reconvergence credit on 339 to 418 ps of insertion. Trial r (``-no_insertion_delay`` alone) made one
tree but left the gates' own subtrees unbalanced, up to 290 ps apart, because the front end's gate
alone drives 4,320 flops.

Fix
---

The tree stage now copies each clock gate until every copy drives at most 16 of its registers within
25 um, places each copy (``ICGx2``) at its group's centroid, and builds trees only from the clock
ports (``-clk_nets``), with the gates as ordinary sinks (``-no_insertion_delay``). A copy then stands
where a leaf buffer would, and gated and free registers share the trunk down to their leaf buffer.
The free-running leaves come out one gate's delay early, and the leaf balance rounds that were already
in the stage delay them.

Run u copied the gates by halving each group at its median and hung the SRAMs, as before, on the net
above their nearest register leaf. Its SRAMs were then clocked at the leaf buffers' level, one gate
ahead of most flops (``u_bank_4`` at 299.3 ps against a mean of 360.8 ps), and ``make check-clocks``
failed on skew (94.6 ps against 94.1 ps). Run w splits each gate's registers in proportion to the
copies that each side needs, which cut the copies from 1,719 to 1,355, feeds each SRAM's buffer from the
leaf net itself, and runs up to five leaf balance rounds instead of three. Run w is what the flow now
does.

Results
-------

=======================================  ======================  ======================  ======================
figure                                   run s                   run u                   run w
=======================================  ======================  ======================  ======================
clock gates after copying                142                     1,861                   1,497
leaf spread, first / last round (SS)     -45.0 / -19.7 ps        -91.9 / -41.9 ps        -63.6 / -19.3 ps
clk_core insertion at SS, min/mean/max   388.2 / 410.4 / 457.2   299.3 / 360.8 / 393.9   327.1 / 364.3 / 398.6
clk_core skew at SS / FF                 69.0 / 62.1 ps          94.6 / 53.0 ps          71.6 / 43.6 ps
make check-clocks                        PASS                    FAIL (skew)             PASS
worst port register offset at SS         +31.3 ps                +33.3 ps                +34.4 ps
tree: WNS / TNS before repair (SS)       -251.3 / -87,101.9 ps   -332.7 / -89,911.4 ps   -324.5 / -63,453.5 ps
tree: WNS / TNS after repair (SS)        -76.0 / -35,130.0 ps    -57.8 / -7,941.6 ps     -53.3 / -5,607.6 ps
tree: hold at SS / FF                    +10.6 / +8.1 ps         +20.5 / +8.4 ps         +19.3 / +8.4 ps
hold buffers after the tree              1,869                   952                     854
cells after the tree                     166,063                 165,842                 165,303
densest 40 um square after the tree      67.5%, 7 over 65%       69.8%, 7 over 65%       69.5%, 8 over 65%
global route: extra iterations           10                      2                       3
global route: WNS / TNS at SS            -74.0 / -27,386.0 ps    -61.5 / -6,659.9 ps     -53.8 / -6,104.8 ps
global route: hold at SS / FF            -2.4 / -6.9 ps          +6.6 / -3.6 ps          -20.0 / -4.5 ps
global route: slew violations            0                       17                      54
tree stage time, peak                    1,648 s, 3.5 GB         1,854 s, 3.5 GB         2,393 s, 3.5 GB
global route time, peak                  2,329 s, 5.7 GB         3,267 s, 5.8 GB         2,692 s, 5.8 GB
=======================================  ======================  ======================  ======================

Run s ran alone at 8 threads, u and w at 4 threads beside a detailed route, so their times say
little. The leaf spreads are the stage's own lines before each round's buffers go in. The mean
insertion fell by 46 ps at SS, the derated part of every clock path with it.

The tree stage's worst path before repair is now a clock gate's enable (``u_whitening.u_clock_gate``
copies, -332.7 ps in run u), since one enable net drives all copies of its gate. Repair buffers it,
and afterwards the worst paths are data paths again: TNS after the tree fell from -35,130 ps to
-5,608 ps. In run w the slew violations after global route are on the same enable nets (copies of
``u_lane.u_normalize.gate_g[2]``, ``u_gate_partial``, ``u_combine`` ``u_gate_sum`` and ``u_gate_hold``
and ``u_whiten`` ``u_gate_hold``): repair at global route mends them on the routed estimate, and the
setup repair after it on placement parasitics brings them back. The ECO stage repairs slew on the
extraction; this has not been run on a tree with copies.

The hold misses after global route at SS are scan paths, ``scan_in[4]`` to
``u_lane.u_head.head_estimate2_q[20]/SI`` (-20.0 ps) and three chain hops, repaired in global route
on placement parasitics and read here on the routed estimate.

The worst setup paths after global route in run w are the high bits of the normaliser's shared
multiplier, ``u_lane.u_normalize.u_scale.term_g[0].slot_g[0]...partial_sum_q[22]`` (-53.8 ps). In run
u's global route, bit 21's last gate, an ``XNOR2x1`` at y = 48.9 um, drives 20 fF to its flop at y =
120.4 um, 115.7 ps with a 245 ps slew: the flops stand on their slice sites up a column from y = 50
to 167 um, and the placer keeps the multiplier's logic near the column's low end. Traced back from
the flops in run w's global route, the logic cones of bits 1 to 36 have their median cell at y = 43.5
to 50.2 um, and bit 21's cone holds 304 cells fed by 53 flops: all 16 bits of ``normalize_refined_q``
(y = 45 to 163 um), 36 bits of one numerator (y = 50 to 167 um) and a valid flag. Both operands run
up the same column, and the cones of every bit meet near its low end; why the placer puts them there
has not been looked into. Then come the front end's product sums (-35.5 ps).

The densest squares are still in the north-east (x 204 to 264 um, y 162 to 222 um), 69.5% in run w,
where the output FIFO's 54 gates became copies: 303.5 um2 of FIFO cells in the densest square against
269.7 um2 in run s. Density was over the 65% aim in run s as well.

Not run: detailed route, extraction and the ECO stage of run u or w, and the sign-off checks that
need them (``equiv`` on the copies among them).
