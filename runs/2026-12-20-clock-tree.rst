Clock tree, 2026-12-20
======================

The first runs of ``flow/cts.tcl`` on copies of the placed database, with both corners loaded (SS for
setup, FF for hold, the SRAM's single view in both) and ``constraints/uleq_flow.sdc`` read again once the
tree was built. Timing uses placement parasitics, with clock wires estimated on M5. Run a to c used the
placement of the first-placement runs b and d, run f the placement of run f in the README.

Run a: SRAMs on a leaf, and a hold bound of four cycles
-------------------------------------------------------

With the SRAM clock pins moved onto the nearest leaf of the register tree, the SRAMs came out last.
Their 25 fF pins and up to 77 um of wire hung on a leaf that drives about 5 fF of flops::

    353.00         network latency u_lane.u_whiten.vector_g[2]...partial_carry_q[23]/CLK
            566.36 network latency u_covariance.u_bank_2.u_macro/clk

Each SRAM now gets a buffer of its own, fed from the net above that leaf, so it stands level with the
leaf buffers.

The same run found a hold requirement of 3,764 ps on every ``clk_cfg`` flop's scan enable::

    Startpoint: scan_en (input port clocked by clk_core)
    Endpoint: u_register_bank.write_data_q[15] (rising edge-triggered flip-flop clocked by clk_cfg)
    3764.00 3764.00   clock clk_cfg (rise edge)
    -3521.18   slack (VIOLATED)
    6_cts_tree ff: ... hold WNS -3533.9 ps, TNS -2042118.7 ps

In the flow constraints, ``set_multicycle_path 5 -setup`` counts capture (``clk_cfg``) periods and
``set_multicycle_path 4 -hold`` counts launch (``clk_core``) periods, so for a ``clk_cfg`` flop the hold
edge lands at 5 x 1,882 - 1,882 - 4 x 941 = 3,764 ps. Hold repair would have buffered the scan enable
by 3.5 ns. The sign-off modes are not affected. Runs b to f read a copy of the flow constraints,
kept under ``build/`` and not committed, that adds
``set_multicycle_path 4 -hold -end -from [get_ports scan_en] -to [get_clocks clk_cfg]``. The fix
belongs in ``constraints/ports_scan.tcl``.

Run b: SRAM buffers, and a repair that did not finish a pass
------------------------------------------------------------

With their own buffers the SRAMs fell inside the flops' spread (latest register 497.5 ps against a
mean of 417.2 ps), setup at FF went from -14.7 ps to +208.0 ps and hold TNS at FF from -68.6 ns to
-48.6 ns. ``repair_timing -setup -repair_tns 100`` on 4,388 failing endpoints had not finished its
first pass after 40 minutes, and the run was stopped. Setup repair now covers the worst 20% of the
failing endpoints, as placement does.

Run c: the first complete stage
-------------------------------

On run d's placement the stage ran to its database in 2,268 s on 8 threads, with other jobs on the
machine. ``clk_cfg`` needed 12 root buffers to come within 4.3 ps of ``clk_core``'s mean insertion delay.
Setup repair took the worst path from -163.3 ps to -133.9 ps, and hold repair inserted 10,861 buffers
(+2.8% area) to clear 6,235 hold misses::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 10861 hold buffers.
    6_cts ss: setup WNS -133.9 ps, TNS -123380.7 ps; hold WNS 10.4 ps, TNS 0.0 ps
    6_cts ff: setup WNS 215.3 ps, TNS 0.0 ps; hold WNS 2.1 ps, TNS 0.0 ps

The worst path is again the half-rate interpolation sum, from ``product[4]`` into ``result_im[0]``.
The flops' own insertion delays at SS lie between 380 and 500 ps, 17,338 of 17,401 of them between 400
and 460 ps, so the skew between registers is small. What costs timing is the depth of the tree: the
register tree starts with six delay buffers (170 ps) that the tree builder added to match the gated
branches, and a clock gate is clocked well ahead of its own flops (the front end's at 173 ps, 258 ps
before them), which every enable path pays. The 5% derates on up to 430 ps of unshared clock path cost
up to about 40 ps more on a path between branches. The latest SRAM (``u_covariance.u_bank_0``) was still 91 ps after the mean: its
``BUFx8``, the leaf buffers' size, took 78 ps to drive the pin. The SRAM buffer is now a ``BUFx24``.

Run c's database could not go on to global routing: ``flow/settings.tcl`` had meanwhile grown the core
to 22 M7 bundles, and the stage stopped on the mismatch::

    [ERROR FLW-0001] 21 M7 obstructions in the database, not the floorplan's 22 bundles

Run f: the newest placement
---------------------------

On the placement of run f (160,190 cells, -135.5 ps and -26.1 ns with ideal clocks) the tree cost more
than on run d, with TNS four times that of placement before repair. Repair then recovered most of it::

    6_cts_tree ss: setup WNS -181.3 ps, TNS -103604.4 ps; hold WNS -55.3 ps, TNS -14388.8 ps
        final |     136 |    3378 |      563 |    104 |   689 |    +0.3% |  -87.332 |   -30729.6 |    -8353.6 |    792 | u_input.dropped_q/D
    6_cts ss: setup WNS -106.5 ps, TNS -9046.4 ps; hold WNS 14.8 ps, TNS 0.0 ps
    6_cts ff: setup WNS 194.7 ps, TNS 0.0 ps; hold WNS 2.4 ps, TNS 0.0 ps

Hold repair and legalization took 19 ps of setup back. The worst path now runs from the normalization's
subcarrier register into the correction register of the tracking loop, and it is launched 58 ps late
and captured early, by two clock gates' branches 458 and 400 ps deep::

    458.05 ^ u_lane.u_normalize.scaling_g[1].read_g.normalize_scale_subcarrier_q[1]/CLK
   1341.08 ^ u_lane.u_correct.correct_correction_q[23]/CLK
    -106.49   slack (VIOLATED)

Of the 17,401 flops, 576 have their clock 380 to 400 ps after the pin at SS and 2,504 from 440 to
480 ps. The stage took 2,963 s. Its log was overwritten when ``make grt`` started the stage again after
the SRAM buffer change, so the hold buffer count of this run is lost. The figures above are from its
reports and from the log as printed while it ran.

Results
-------

==========================  ===========  ===========  ===========  ===========
figure                      run a        run b        run c        run f
==========================  ===========  ===========  ===========  ===========
placement used              b            b            d            f
WNS placed (SS, ideal)      -205.9 ps    -205.9 ps    -104.4 ps    -135.5 ps
clk_core mean insertion SS  417.1 ps     417.2 ps     431.0 ps     427.4 ps
clk_core mean insertion FF  261.0 ps     261.1 ps     268.4 ps     266.4 ps
clk_cfg mean insertion SS   412.8 ps     412.8 ps     434.9 ps     432.7 ps
clk_cfg root buffers        11           11           12           12
setup WNS SS, tree          -237.1 ps    -237.1 ps    -163.3 ps    -181.3 ps
setup WNS SS, repaired                                -133.9 ps    -106.5 ps
setup TNS SS, repaired                                -123,381 ps  -9,046 ps
hold WNS FF, tree           -3,533.9 ps  -58.4 ps     -61.6 ps     -48.8 ps
hold WNS FF, repaired                                 2.1 ps       2.4 ps
hold buffers                                          10,861
cells                                                 151,171      172,955
cell area                                             22,424 um2   24,774 um2
stage time                                            2,268 s      2,963 s
==========================  ===========  ===========  ===========  ===========

Not checked yet: the ``BUFx24`` SRAM buffer in a full run, and the clock trees after routing.
