Placement runs g, h and i, 2026-12-21
=====================================

Three runs of ``make place`` on the flow with the split scan enable multicycles of 7138b71. Run g is the
RTL of 558af4b, with the tracking-file and FIFO index reads of 5fc6032 placed for the first time. Run h
adds the pilot generator of d2a1ac2, and run i the normalization, dropped-element count and last
repair pass of 3f80e49.

Run g: index reads
------------------

The index reads took the tracking-file and FIFO paths off the list of worst paths. The pilot generator
led after ``repair_design``, and timing repair cleared it::

    5_design_repaired: WNS -295.1 ps, TNS -312769.1 ps
    u_input.element[41] -> u_frontend.u_pilot.x2_state[5][24]  -295.05
    5_place: WNS -10.5 ps, TNS -237.9 ps
    5_place: 159915 cells, 23180.2 um2, 17960 flops, SLVT 2.9%

The remaining failures are spread over the lag correlation sum (-10.5 ps), the correction update
(-10.1 ps) and normalization (-9.6 ps).

Run h: pilot generator
----------------------

The pilot generator of d2a1ac2 keeps its x2 states before the slot-start jump and applies only two jump
rows to the pilot bits. Without wires its worst path went from -4.5 ps to +365.2 ps. Placed, the element
bus still fans out to every generator state and to the jump rows, and the run ended worse than run g::

    5_design_repaired: WNS -625.8 ps, TNS -463620.7 ps
    5_place: WNS -84.1 ps, TNS -300.1 ps
    5_place: 160057 cells, 23176.8 um2, 17960 flops, SLVT 3.5%

Its failing endpoints were few, and three of them had causes in the RTL:

=============================================================  =========  ==============================================
endpoint                                                       slack      cause
=============================================================  =========  ==============================================
``u_input.dropped_q``                                          -84.1 ps   keep decision to the counter's flop, three wire buffers (99 ps)
``u_frontend.u_pilot.pilot[1]``                                -69.1 ps   carrier select, state select and four XOR levels
``u_lane.u_normalize.normalize_mantissa_q[12]``                -39.6 ps   leading-one search mapped as 14 ``OA211`` in a chain
``u_doppler.u_datapath.weight[32]``                            -19.1 ps   sequencer control fan-out
=============================================================  =========  ==============================================

The normalization wrote its one-hot search as running ORs over 33 positions, which synthesis maps
without restructuring, so the chain stayed. 3f80e49 builds the OR above each position as a prefix tree
and each output bit as a reduction. The dropped-element count now comes from the accepted and
element-valid flops, and placement ends with one more repair pass over every failing endpoint.

Run i: normalization and the last repair
----------------------------------------

With 3f80e49 the normalization and the input stage left the list, and the last repair pass took the 33
endpoints that were still failing::

    5_design_repaired: WNS -312.0 ps, TNS -304968.0 ps
    [INFO RSZ-0099] Repairing 33 out of 33 (100.00%) violating endpoints...
    5_place: WNS -3.8 ps, TNS -64.1 ps
    5_place: 159738 cells, 23144.5 um2, 17960 flops, SLVT 1.9%

Every endpoint still failing is a pilot generator x2 state bit fed from the element bus
(``u_input.element[41]``), at -3.8 ps at worst, well inside the -47 ps that placement must reach. The
floorplan check passes on it (55.3% of 53,631 um2, 22 M7 bundles holding 1,408 of 4,224 tracks). The
stage took 1,833 s on 8 threads, with other runs on the machine.

=====  ==============  ==========  ==========  ========  ===========
run    after repair    WNS (ps)    TNS (ps)    cells     cell area
=====  ==============  ==========  ==========  ========  ===========
f      -                -135.5     -26,061.8   160,190   23,191.8
g      -295.1           -10.5      -237.9      159,915   23,180.2
h      -625.8           -84.1      -300.1      160,057   23,176.8
i      -312.0           -3.8       -64.1       159,738   23,144.5
=====  ==============  ==========  ==========  ========  ===========

Run g's placement is the one taken on to the clock tree and routing (see the README), since it was
the first to meet the bound.
