Run aj: the mended RTL from synthesis to sign-off, 2026-12-24
=============================================================

Four RTL faults were mended after the freeze (02ad0a6 and d793735, with their tests in 0aef484):

- the Doppler unit drops a fit whose carrier's state is cleared by an apply's slot start between the
  fit's trigger and its request, so the new slot starts from the zero state,
- no weight job starts in the cycle of a subband start, so the next subband's job is not held behind
  one that should have been abandoned,
- a ``clk_cfg`` reset clears the pending applies one edge ahead of the configuration, so a slot start
  that meets it copies the old configuration whole or nothing,
- ``m_axis_tvalid``, ``s_axil_bvalid`` and ``s_axil_rvalid`` fall with the readies as the reset pin falls.

The machine was new, with an empty build folder, so the layout is one new run from synthesis and not an
ECO: no database of the earlier design was left to change. The ECO stage that ran is the flow's own
(``flow/eco.tcl``); no separate ECO script or RTL patch exists that this layout leaves unused. Run aj is ``make views THREADS=12`` on the
working tree of d793735's RTL with the flow of 434a19b (the RTL files were committed unchanged while the
run went on). Every stage ran at 12 threads, where runs ac and ag ran at 8. The sign-off checks named
below were run with ``--only`` on its final database. CI's ``.ci/run`` on a clean clone of 785dee9 with an
empty HOME, beside this run, passed 10 of 10 steps in 3,704 s, and its ``make place`` gave the same
placement figures as run aj (WNS -81.85 ps, 161,299 cells).

RTL checks
----------

``signoff run --only lock,design,bench,coverage,mutants`` on d793735's RTL: every item passes, bench 12
of 12 runs, lines 99.30%, branches 97.95%, mutants 30 of 30 and 19 of 20 in control. The control
survivor (``partial_write`` held high at reference symbol 2's pair ends,
``rtl/uleq_reference_frontend.sv:587``) writes only spare words that have already been read. A lockstep
simulation of the design against the mutant over every run and two stress runs showed no difference at
the ports or in any read data. The RTL assertion ``single_writer`` fails every run on it under ``make
bench-assertions``, and no port-level test was found. ``make bench-assertions`` passes 15 of 15 runs,
three of them at full rate, and the four tests fail on 434a19b's RTL (10 of 15 pass there).

Layout
------

=====================================  ========================  ========================  ========================
figure (SS unless named)               run aj                    run ag (present flow)     run ac
=====================================  ========================  ========================  ========================
synthesized cells                      142,608                   --                        142,553 (run n4)
placement WNS after repair             -81.8 ps                  --                        (run n4: +0.4 ps)
tree stage WNS / TNS                   -74.7 / -5,097.6          -55.3 / -9,314.1          -53.9 / -6,365.4
hold buffers, tree stage               863                       751                       790
global route WNS / TNS                 -30.9 / -3,471.1          -36.3 / -3,514.2          -40.7 / -6,793.8
hold after global route, SS / FF       +4.8 / -12.0              -3.1 / -3.3               -18.1 / -4.1
overflow, wirelength                   none, 1,721,814 um        none, 1,710,445 um        none, 1,711,106 um
detailed route                         0 in 8 passes, 3,686 s    0 in 8 passes, 5,168 s    0 in 8 passes, 4,524 s
route peak memory                      42.1 GB (12 threads)      40.8 GB                   40.2 GB
route extraction WNS / TNS             -26.6 / -987.5            -32.7 / -1,246.2          -40.3
hold on extraction, SS / FF            +1.1 / -18.4              --                        --
slew misses on extraction              60                        --                        --
=====================================  ========================  ========================  ========================

Placement missed the -47 ps bound after repair. The worst path runs from ``u_whitening.u_rsqrt.shift[3]``
to ``u_whitening.w22[15]``, with 124 ps in one ``BUFx24`` driving a long wire (27.8 fF on its input
net). None of the four mends is on it: the netlist changed by a few gates, and placement came out
differently. After the tree the worst paths end at the Doppler unit's weight register (``weight[16]``,
-74.7 ps), after global route at the interpolation's half-rate sum (-30.9 ps).

ECO stage
---------

The ECO stage found 64 leaves of failing endpoints and kept a delay buffer on 61, sized no gate copy
(none over 80 ps of clock slew), moved ``clk_cfg``'s root chain from +38.1 to +6.1 ps of ``clk_core``'s
mean at SS, and added 373 hold buffers: 470 cells added, 125 resized, 898 nets routed again. On its
estimate setup went from -26.6 / -987.5 ps to -36.1 / -226.7 ps, hold at FF from -18.4 to +10.0 ps, and
the slew misses from 60 to 0.

After the ECO route (898 nets, 0 violations after 4 passes, 43.6 GB) the final stage reads setup -4.4 /
-21.4 ps at SS and hold +20.9 ps at SS and +5.8 ps at FF, with 100 slew violations, all but five of them
test-enable (``SE``) pins of clock gate copies: 41 behind the tracking entries' gates, 34 behind the
output FIFO entries' and 19 behind the Doppler unit's, worst 454.4 ps at FF against 320 ps.

Sign-off
--------

``signoff run --only`` on the final database and GDS, in three runs side by side (2026-12-24, from
21:59):

==============  ===================================================================================
check           result
==============  ===================================================================================
slack           38 of 39 items: setup -4.4 ps at SS in ``func``,
                ``u_doppler.u_sequencer.result_control[7]`` to ``u_doppler.u_datapath.weight[16]``,
                8 of 38,214 endpoints, 21.4 ps in all; every hold item passes, worst +5.8 ps at FF
electrical      7 of 13 items: test-enable slew over 320 ps at 74 pins at SS, 85 at TT and 100 at
                FF, in both modes, worst 454.4 ps
parasitics      passes (3 of 3)
clocks          passes (16 of 16): clock slew at TT 57.5 ps against 60 ps, port registers within
                29.5 ps of the mean at SS
corners         passes (11 of 11)
power           passes: 110.2 mW at TT over 10 to 180 us of the ``workload`` run, 100% of 556,305 pins
                annotated
ir              drop 1.66% on VDD (11.6 mV) and 1.88% on VSS (13.1 mV) against 2%, both at the SRAM
                clock buffers near (95.6, 211.4) um; the item fails only because the pending row
                ``uleq:ir`` was still listed, and the row is now removed
placement       passes (4 of 4)
macros          passes (7 of 7)
grid            passes (7 of 7)
lvs             passes (7 of 7; the kit has no LVS deck, metal and vias traced to the cells' pins)
routing         passes (6 of 6)
drc             passes (3 of 3; the kit's deck on 128 of the die's 638 windows)
size            passes (2 of 2)
structure       passes (7 of 7)
equiv           passes (6 of 6)
crossings       passes (7 of 7)
sdc             passes (21 of 21)
constrained     passes (19 of 19)
exceptions      passes (3 of 3)
gatesim         passes (24 of 24: the bench on the synthesized and the final netlist, random starts
                and all ones)
rtl             5 of 6 items: "307 of 18278 registers' next states differ from the RTL", the first
                ``u_frontend.u_pilot.advance_q[1][0]``; the point list names 126 pilot generator
                registers (``x1_state``, ``x2_state``, ``advance_q``) as differing and 142 as
                undecided, with 45 RTL and 145 netlist registers without a partner
antenna         not applicable (the kit has no antenna rules)
==============  ===================================================================================

The rtl item is new here. Equivalence of the final with the synthesized netlist passes, and so does
the bench on both netlists (gatesim), so the
difference lies between the RTL and synthesis, or in the tool's matching of registers. None of the
four mends touches the pilot generator, and no run of this check is recorded since the pilot generator
was retimed (f20034b; run l passed it before). Its cause was not found in this run.

The project's own checks on the final database and netlist: ``make check-clocks`` passes (skew 73.1
ps at SS and 47.8 ps at FF against 94.1 ps, ``clk_cfg`` +3.8 ps from ``clk_core``'s mean at SS),
``check-scan``, ``scan-flush`` (16 chains, the eight of 1,165 flops inverting), ``check-slices``,
``check-vt``, ``check-m7-routes`` and ``check-views`` pass, and ``check-density`` fails (8 squares
above 65%, the densest 70.3% at (204.6, 162.2) um).

Not run
-------

No whole sign-off run and no ``make signoff``: the stages took 237 minutes and a whole sign-off run
about 2.5 hours, more than the session had left. The record check was not run. The test-enable slew
needs the ECO stage to repair these nets on routed parasitics, which was not tried.
