ABC mapping without restructuring, 2026-12-20
=============================================

Run e is ``make place`` on a clean checkout of ca45d29: the band slices of run d, ABC mapping without
its restructuring passes, and the core grown to 4,840 sites by 760 rows. It has not yet the removal of
rebuffer chains that the flow gained in 5c368db.

Cause
-----

After run d the worst paths were carry chains: a 32-bit counter (``u_input.elements_in``) at -404 ps and
the half-rate interpolation sum at -537 ps after ``repair_design``. Synthesis maps adders through a
Kogge-Stone look-ahead, but ABC's default script restructures the netlist (``dc2``, ``dch``) before it
maps, and left ripple chains of ``AO32`` cells. Timed without wires, the same RTL gave:

=================================================  ===================  ===================
endpoint                                           default script       mapping alone
=================================================  ===================  ===================
``u_input.elements_in[31]``                        22 cells, +153 ps    12 cells, +586 ps
interpolation sum ``hold_q[0]``                    28 cells, +116 ps    23 cells, +244 ps
``u_whitening.l21[29]``                            25 cells, +112 ps    20 cells, +300 ps
``u_frontend.lag_re_term[23]``                     28 cells, +111 ps    17 cells, +346 ps
cells (um2 with SRAMs)                             117,421 (22,311)     142,501 (24,605)
=================================================  ===================  ===================

The ABC delay target alone changed nothing: 941, 650 and 450 ps gave the same 117,421 cells.

Result
------

::

    1_synth: 142492 cells, 18413.4 um2, 17960 flops, SLVT 7.8%
    5_design_repaired: WNS -422.6 ps, TNS -398363.7 ps
    5_place: WNS -184.1 ps, TNS -77942.6 ps
    5_place: 160261 cells, 23200.1 um2, 17960 flops, SLVT 2.4%

=========  =========  ==========  ========  ===========
run        WNS (ps)   TNS (ns)    cells     cell area
=========  =========  ==========  ========  ===========
d          -104.4     -86.8       136,046   20,694
e          -184.1     -77.9       160,261   23,200
=========  =========  ==========  ========  ===========

TNS fell, and the adders and counters left the list of worst paths. The worst path is now the read of
the tracking file, 35 cells: without restructuring, the RTL's loop over the 24 entries stays a chain of
24 ``AO21`` cells, which ABC's balancing used to turn into a tree::

    Startpoint: u_lane.u_normalize.scaling_g[1].read_g.normalize_scale_subcarrier_q[4]
    Endpoint: u_lane.u_correct.correct_correction_q[23]
       1061.73   data arrival time
       -184.05   slack (VIOLATED)

After ``repair_design`` the worst path was a select bit of the element bus into the pilot generators'
states, buffered as a chain of ten ``BUFx24`` cells. That is the rebuffer chain that 5c368db removes.

Next
----

ABC's AIG balancing (``balance``) can shorten chains without the area-oriented rewriting that made the
ripple adders. It is the next synthesis change to judge, together with 5c368db's rebuffering.

Run f: rebuffer chains removed
------------------------------

Run f is the flow of 5c368db, which removes the rebuffer chains before a second timing repair, on the
RTL of run e::

    1_synth: 142385 cells, 18435.7 um2, 17960 flops, SLVT 7.9%
    5_place: WNS -135.5 ps, TNS -26061.8 ps
    5_place: 160190 cells, 23191.8 um2, 17960 flops, SLVT 3.6%

TNS fell from -77.9 ns to -26.1 ns. The two worst groups left are reads written as loops over their
entries, which ABC now keeps as chains: the tracking file's read into ``correct_correction_q`` (35 cells,
-135.5 ps) and the output FIFO's head read into ``output_data_q`` (37 cells, -92.0 ps). Commit 5fc6032
reads both by index, which took the tracking file's path from 33 cells to 16 in a timing without wires.
No placement has been run with it yet.
