Clock balance at both corners, 2026-12-21
=========================================

``make check-clocks`` failed on the tree of the current flow (the tree database of a full run on
edf206a, whose stage figures are run i's: 172,022 cells, -39.6 ps at SS). The flow files are the same
at 178df68. The clock tree stage balanced ``clk_cfg`` against ``clk_core`` at SS alone, with a chain of
``BUFx4_ASAP7_75t_L``, and the chain was right at SS but early at FF::

  balance ss: clk_cfg mean 435.9 ps, clk_core mean 428.2 ps, +7.7 ps, bound 12.7 ps
  balance ff: clk_cfg mean 256.4 ps, clk_core mean 266.9 ps, -10.6 ps, bound 7.3 ps
  FAIL clk_cfg mean insertion at ff is -10.6 ps from clk_core's, beyond half a delay buffer (7.3 ps)

Cause
-----

Part of ``clk_core``'s insertion delay is wire, which is as slow at FF as at SS, so its tree keeps 0.62
of its SS delay at FF. The LVT chain keeps 0.58, and over the 12 buffers that difference leaves
``clk_cfg`` 10 ps early at FF. One buffer fewer or more moves the gap by 24 ps at SS, so no count of
that buffer meets both bounds.

We removed the chain from a copy of the tree database and rebuilt it from one cell at a time, 10 of a
kind, timed on the placement estimate. The bare ``clk_cfg`` tree is 141.7 ps at SS and 85.3 ps at FF.

=====================  ===========  ===========  =========
buffer                 SS, ps       FF, ps       FF / SS
=====================  ===========  ===========  =========
BUFx4_ASAP7_75t_L      24.2         14.1         0.58
BUFx8_ASAP7_75t_L      22.3         13.3         0.60
BUFx4_ASAP7_75t_SL     20.4         13.2         0.65
BUFx6f_ASAP7_75t_SL    12.3         7.9          0.64
BUFx8_ASAP7_75t_SL     18.9         12.5         0.66
BUFx12f_ASAP7_75t_SL   12.8         8.8          0.69
=====================  ===========  ===========  =========

The SLVT buffers keep more of their delay at FF, as the Liberty tables show too. The chain needs 286.4
ps at SS and 181.6 ps at FF (0.63), between the LVT and SLVT figures, so a mix of the two meets both.

Fix
---

The clock tree stage now measures the LVT buffer (``cfg_delay_buffer``) and an SLVT one
(``cfg_trim_buffer``, ``BUFx8_ASAP7_75t_SL``) in probe chains of 8, predicts every pair of counts from
the last chain built, and builds the pair whose worse corner is the smallest fraction of half an LVT
buffer, for up to three rounds. The SLVT buffers are named ``clk_cfg_trim_N`` and sit next to the tree,
the LVT ones next to the pin, so ``make check-clocks`` still takes its bound from the LVT buffers alone.
The order matters. Mixes measured on the copy (gap is ``clk_cfg`` less ``clk_core``):

====================================  ===================  ===================
chain                                 SLVT next to pin     SLVT next to tree
====================================  ===================  ===================
4 BUFx4 L and 10 BUFx8 SL             +4.8 / +2.1 ps       -0.2 / -0.1 ps
6 BUFx4 L and 11 BUFx12f SL           +6.8 / +2.7 ps       +1.9 / +0.6 ps
====================================  ===================  ===================

``BUFx8_ASAP7_75t_SL`` was taken because it meets both corners on this tree with 14 cells.

Results
-------

The whole ``flow/cts.tcl`` was run on a copy of the placed database, 4 threads, 1,260 s, and
``make check-clocks`` read its database::

  clk_cfg delay at ss: 24.2 ps a BUFx4_ASAP7_75t_L, 18.7 ps a BUFx8_ASAP7_75t_SL
  clk_cfg delay at ff: 14.1 ps a BUFx4_ASAP7_75t_L, 12.4 ps a BUFx8_ASAP7_75t_SL
  clk_cfg: 4 BUFx4_ASAP7_75t_L and 10 BUFx8_ASAP7_75t_SL, -0.8 ps from clk_core's mean insertion delay at ss
  clk_cfg: 4 BUFx4_ASAP7_75t_L and 10 BUFx8_ASAP7_75t_SL, -0.9 ps from clk_core's mean insertion delay at ff
  balance ss: clk_cfg mean 431.0 ps, clk_core mean 428.2 ps, +2.9 ps, bound 12.9 ps
  balance ff: clk_cfg mean 268.4 ps, clk_core mean 266.9 ps, +1.5 ps, bound 7.4 ps
  clock check: PASS, build/checks/clocks/design.odb

==================================  ======================  ==========================
figure, 6_cts                       before (12 BUFx4 L)     after (4 BUFx4 L, 10 BUFx8 SL)
==================================  ======================  ==========================
clk_core mean insertion SS / FF     428.2 / 266.9 ps        428.2 / 266.9 ps
clk_cfg mean insertion SS / FF      435.9 / 256.4 ps        431.0 / 268.4 ps
clk_cfg less clk_core at SS         +7.7 ps (bound 12.7)    +2.9 ps (bound 12.9)
clk_cfg less clk_core at FF         -10.6 ps (bound 7.3)    +1.5 ps (bound 7.4)
make check-clocks                   FAIL                    PASS
setup WNS / TNS at SS               -39.6 / -106.6 ps       -39.6 / -106.6 ps
hold WNS at SS / FF                 +15.3 / +3.3 ps         +15.3 / +3.3 ps
hold endpoints found by repair      5,476                   5,235
hold buffers                        8,115                   7,588
cells                               172,022                 171,497
SLVT share                          2.9%                    2.9%
==================================  ======================  ==========================

The repair after the tree moves ``clk_cfg`` about 4 ps later than ``clk_core`` at SS, as it did
before, and the balance near zero leaves room for it. The balancing takes 269 s of the stage at 4
threads (timed alone on the copy). The check's bound comes from a chain of 4 buffers now, in which the
first, driven from the pin, weighs more, so it reads 12.9 and 7.4 ps. Both gaps are also inside the
12.7 and 7.3 ps of the old chain.

Not checked
-----------

``make check-clocks-fault`` was not run. Its fault script and the check were run by hand on the new
database: removing ``clk_cfg_delay_4348045`` gave -21.7 ps at SS and -12.8 ps at FF, and the check
failed on both. The half of that target on the placed database was not run. Global route, detailed
route, extraction and sign-off were not run, so the balance on routed parasitics is not known.

On run j's own global route (``runs/2026-12-21-signoff-j.rst``) the old chain moved from +7.7 to
+15.4 ps at SS and from -10.5 to -5.3 ps at FF, so routing shifts the balance by several picoseconds,
and the new chain has to be judged there as well.
