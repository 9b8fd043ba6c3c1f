Run ak: register names kept through synthesis, and a second ECO round, 2026-12-25
=================================================================================

Run ak is ``make views THREADS=12`` on a new machine with an empty build folder, from synthesis of
d793735's RTL (the RTL of run aj) with two flow changes:

- 36eb490, synthesis: ``proc``, ``memory_collect`` and ``memory_map`` run right after elaboration,
  so register arrays become flops word by word and keep their elements' names. Reason, sign-off's rtl
  check on run aj's final netlist: "307 of 18278 registers' next states differ from the RTL", the
  first ``u_frontend.u_pilot.advance_q[1][0]``. In run aj's synthesis ``OPT_MEM_WIDEN`` had widened
  eight register arrays: the pilot generator's ``advance_q``, ``x1_state`` and ``x2_state`` by four
  carriers to a word, the correction's ``correct_index_q`` by 16 and four normalization arrays by two.
  In a synthesis of the pilot generator alone with the same passes, the flop named ``advance_q[1][0]``
  is carrier 4's advance bit for reference symbol 1 (the netlist ORs it with ``load_q[4][0]``), while
  the RTL register of that name is carrier 1's. ``MEMORY_DFF`` had also taken 15 lookup-table output registers into
  their tables, and ``memory_map`` had rebuilt them with generated names (``_261077_`` and others).
- e868bf8, ECO stage: a second round (``ECO_ROUND=2``, ``make eco2``) repairs the first round's routed
  database on the SPEF that its route session extracted, and the final stage reads its
  ``8_eco2.odb``. Reason, sign-off's electrical check on run aj: 74 to 100 test-enable pins over the
  320 ps slew limit after the ECO route, on nets that the ECO had repaired on placement estimates.

Synthesis on the same RTL, against run aj's: 142,406 cells (run aj 142,608) and, in Yosys's own
statistics, 24,650.1 um2 (24,670.3 um2), 18,025 flops (18,040), and 4 flops with generated names (19),
the four of the recoded ``u_input.subband_q`` state machine.

CI's ``.ci/run`` on a clean clone of e868bf8 with an empty HOME, beside this run's tree stage, passed
10 of 10 steps in 3,343 s, and its ``make place`` gave the same placement figures as run ak (WNS -29.5
ps, TNS -539.5 ps, 160,615 cells).

Layout
------

=====================================  ========================  ========================
figure (SS unless named)               run ak                    run aj
=====================================  ========================  ========================
synthesized cells                      142,406                   142,608
placement WNS / TNS after repair       -29.5 / -539.5            -81.8 / -2,177.8
placed cells, utilization              160,615, 52%              161,299, 52%
placement stage time                   3,222 s                   3,038 s
tree stage WNS / TNS                   -45.9 / -1,333.6          -74.7 / -5,097.6
hold buffers, tree stage               864                       863
clock gate copies                      1,374 for 142 gates       --
global route WNS / TNS                 -25.9 / -1,684.7          -30.9 / -3,471.1
hold after global route, SS / FF       -12.5 / -1.5              +4.8 / -12.0
overflow, wirelength                   none, 1,712,127 um        none, 1,721,814 um
detailed route                         0 in 12 passes, 5,196 s   0 in 8 passes, 3,686 s
route peak memory                      42.0 GB (12 threads)      42.1 GB
route extraction WNS / TNS             -15.8 / -446.8            -26.6 / -987.5
hold on extraction, SS / FF            -6.2 / -2.9               +1.1 / -18.4
slew misses on extraction              0                         60
=====================================  ========================  ========================

The placement bound (-47 ps) is met again. The tree stage ran beside CI's placement, the route stage
alone.

ECO rounds
----------

Round 1 (``8_eco_repair``, 363 s, 6.7 GB) moved ``clk_cfg``'s root chain from +43.9 ps of
``clk_core``'s mean at SS (+24.7 ps at FF) by two SLVT buffers fewer, sized no gate copy (none over 80
ps of clock slew), and kept a capture clock delay buffer on 33 of the 34 leaves of failing endpoints.
Its ``repair_design`` then found 18 slew violations on the estimate of the changed nets and inserted 22
buffers, setup repair went from -2.5 ps to +0.2 ps on that estimate, and hold repair inserted 210
buffers at 207 endpoints: 265 cells added, 2 resized, 3 removed, 510 nets routed again.
The round's route (510 nets, 0 violations after 8 passes, 2,445 s, 43.1 GB) gave -1.1 / -3.0 ps at
SS, hold +21.0 ps at SS and +5.5 ps at FF, and 97 slew violations where the route's extraction had
none.

Round 2 (``8_eco2_repair``, 344 s, 6.7 GB) left the root chain as it was (+5.1 ps at SS), kept a
capture clock delay buffer on 2 of 3 leaves, and its ``repair_design`` found 3 slew violations and
inserted 1 buffer; setup repair found nothing, hold repair inserted 8 buffers: 11 cells added, 22 nets
routed again (0 violations after 8 passes, 2,777 s, 42.5 GB).

==========================  ==============  ==============  ==============  ==============
figure (extraction)         route           round 1 routed  round 2         round 2 routed
                                                            (estimate)
==========================  ==============  ==============  ==============  ==============
setup WNS / TNS at SS       -15.8 / -446.8  -1.1 / -3.0     +0.3 / 0.0      -0.0 / -0.0
hold WNS at SS / FF         -6.2 / -2.9     +21.0 / +5.5    +21.0 / +10.0   +21.0 / +9.4
clk_cfg - clk_core at SS    +43.9           +5.1            +5.0            +5.1
slew violations             0               97              63              95
==========================  ==============  ==============  ==============  ==============

The second round did not do what it was added for. The 95 slew violations after it are test-enable
pins of clock gates and gate copies: 36 of the Doppler weight registers' gates
(``u_lane.u_weights.symbol_g[*].u_gate``), 32 of the tracking entries', 27 of the whitening
control's. On ``8_eco2.odb`` the three of them that were looked at
(``u_lane.u_weights.symbol_g[1].u_gate.u_cell``, its ``u_cell_copy2`` and
``u_lane.u_whiten.u_control.u_gate_sum.u_cell_copy1``) share one net, ``net59982``, with 83 loads,
driven by ``wire60000``, a ``BUFx24`` that a wire repair placed; the others were not traced. Their slews are the same to the
hundredth of a picosecond before and after round 2 (487.64 ps at the worst pin), so ``repair_design``
on the routed parasitics left this net alone; why it does not count these loads' slew as violations
was not found here. Splitting that net by its load groups, as the tree stage does with the gate
copies' clock, is the next step; it was not tried.

The final stage reads -0.0 ps / -0.0 ps of setup at SS (a few endpoints a fraction of a picosecond
short), hold +21.0 ps at SS and +9.4 ps at FF, and 95 slew violations, 1,075,656 cells with fill.

Stage times (``build/flow/reports/runtime.txt``): synthesis 106 s, placement 3,222 s, tree 2,351 s
(beside CI's placement), global route 2,276 s, detailed route 5,196 s, ECO round 1 2,896 s with its
extraction, round 2 3,121 s, final 340 s, GDS 32 s, views 321 s: 332 minutes in all at 12 threads.

Own checks on the final database and netlist
--------------------------------------------

- ``make check-clocks`` passes: ``clk_core`` skew 76.0 ps at SS and 45.5 ps at FF against 94.1 ps,
  ``clk_cfg``'s mean +5.1 ps from ``clk_core``'s at SS (bound 14.5 ps) and -0.5 ps at FF.
- ``make check-scan`` and ``make scan-flush`` pass: chains 0, 4, 5, 7, 9, 13 and 14 hold 1,163
  ``clk_core`` flops and return the pattern inverted, chains 1, 2, 3, 6, 8, 10, 11 and 12 hold 1,164,
  chain 15 holds the 564 ``clk_cfg`` flops.
- ``make check-slices``, ``check-vt``, ``check-m7-routes`` and ``check-views`` pass.
- ``make check-density`` fails: 7 squares of 40 um above 65%, the densest 70.6% at (224.6, 162.2) um.

Sign-off
--------

``signoff run signoff/uleq.toml -j 10 --record`` on the final database and GDS, a whole run started
at 05:49 and ended after 69 minutes: ``SIGNOFF OPEN uleq (not signed off): 25 passed; open: rtl,
slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record``. The record check
wrote its 15 figures to ``runs/signoff.csv`` (power 109.9 mW, setup -3.2e-05 ns, hold +0.0081 ns, 96,221
timed endpoints).

==============  ===================================================================================
check           result
==============  ===================================================================================
slack           38 of 39 items: setup -0.032 ps at SS in ``func``,
                ``u_frontend.descramble_sample[51]`` to ``u_frontend.smooth_z[54]``, 1 of 38,220
                endpoints; every hold item passes, worst +8.1 ps at FF (+10.9 at SS, +13.2 at TT)
electrical      7 of 13 items: test-enable slew over 320 ps at 80 pins at SS, 81 at TT and 95 at FF,
                in both modes, worst 487.6 ps at FF (``u_lane.u_weights.symbol_g[1].u_gate.u_cell/SE``)
rtl             5 of 6 items: "119 of 18278 registers' next states differ from the RTL", the first
                ``u_frontend.cov_write_data[33]``; 143 undecided (the lane's half-rate sums and
                multiplier registers); the check notes that every difference comes through registers
                without a partner: ``_260674_`` to ``_260677_`` in the netlist (the state machine
                ``u_input.subband_q``, recoded by Yosys's FSM pass) and 45 in the RTL, for example
                ``partial_sum_q[0]`` of two multipliers and ``u_frontend.addends[71]`` to ``[74]``
power           passes (4 of 4): 109.9 mW at TT, 554,152 pins in the activity
ir              passes (2 of 2): static drop 1.66% on ``VDD`` (11.6 mV) and 1.87% on ``VSS`` (13.1 mV)
clocks          passes (16 of 16)
sdc etc.        sdc (21 of 21), constrained (19 of 19) and exceptions (3 of 3) pass
lvs, drc        pass (the kit's deck on 128 of the die's 638 windows)
gatesim         passes (24 of 24)
equiv           passes (6 of 6)
crossings       passes (7 of 7)
others          lock, design, bench (16 of 16), coverage, mutants, size, structure, placement, grid,
                macros, parasitics, corners, routing (6 of 6) and goals pass; antenna, rebuilt,
                frozen, levels and faults not applicable
==============  ===================================================================================

The pilot generator's registers no longer differ: 36eb490 took the rtl check from 307 registers to
119. The rest follows the recoded state machine and registers without a partner. Keeping the state
machine's register (Yosys ``synth -nofsm`` or ``fsm -norecode``) and finding why the 45 RTL registers
have no partner is the next step; neither was run here.

Not run
-------

No ``make signoff`` on a clean checkout. Splitting the
test-enable net that the ECO rounds leave (``net59982``) was not tried.
