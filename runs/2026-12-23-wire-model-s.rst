Wire model run s, 2026-12-23
============================

Run s is ``make grt`` on a clean clone of ab7f450 (8 threads), the first run of the flow with the power
grid's sparse rail cuts (403ddb8), the retimed Doppler lookup (69ad445) and the wire model fitted to
the extraction of run o1's route (``runs/2026-12-23-route-o.rst``). With the fitted model the flow's
estimates carry 11% more capacitance per um before routing and 65% more on M7, so repair aims at the
extraction's figure. Run o (2a43591) is the comparison: same floorplan and slices, platform wire model.

=======================================  ==========================  ==========================
figure                                   run o                       run s
=======================================  ==========================  ==========================
floorplan stage                          103 s, 2.7 GB               29 s, 1.2 GB
placement: WNS / TNS at SS               +0.4 / 0 ps                 -25.7 / -261.4 ps
placement: cells, time, peak             160,475, 1,056 s, 3.5 GB    160,972, 2,950 s, 2.0 GB
placement: densest square                66.0%                       65.7%
tree: WNS / TNS at SS                    -47.1 / -4,228.7 ps         -76.0 / -35,130.0 ps
tree: hold at SS / FF, hold buffers      +25.7 / +8.6 ps, 1,736      +10.6 / +8.1 ps, 1,869
tree: densest square, squares over 65%   68.6%, 4                    67.5%, 7
tree: clk_core skew at SS / FF           91.5 / 68.9 ps (n4)         69.0 / 62.1 ps
global route: WNS / TNS at SS            -45.7 / -10,638.7 ps        -74.0 / -27,386.0 ps
global route: hold at SS / FF            +24.2 / -17.6 ps            -2.4 / -6.9 ps
global route: extra iterations, wire     11, 1,746,840 um            10, 1,752,819 um
global route: time, peak                 2,505 s, 5.9 GB             2,329 s, 5.7 GB
=======================================  ==========================  ==========================

Placement shared the machine with CI and two other runs, so its time says little; its peak fell with
the floorplan's via arrays. The skews come from ``make check-clocks``, which estimated clock wires on
M5 alone in run n4 and on the tree's layers, M4 to M6, in run s, so the two are not measured alike.

The placement's worst paths run from ``u_doppler.u_sequencer.result_control[7]`` into the Doppler
weights (-25.7 ps) and from ``u_input.in_data_q[64]`` into the framing state (-22.9 ps); the tree's,
as in run o, from ``u_lane.u_combine.u_control.valid_q[1]`` (free-running register tree) into the
combining multiplier's partial sums behind a clock gate (-76.0 ps).

After global route and repair the estimate reads -74.0 ps, against -45.7 ps for run o with the
platform's model; o1's extraction of run o's route read -90.5 ps. The fitted model thus moves the
estimate most of the way to the extraction, and the repair before routing now sees those paths. It
did not close them: the worst path after global route is again ``valid_q[1]`` into the combining
multiplier (-74.0 ps), then ``u_lane.u_correct.step_g[2].correct_step_shift_q[0]`` into the
correction update (-66.9 ps). Both sides of the first path sit on different clock trees from the root
(``runs/2026-12-22-trials-p-q-r.rst``, trial r), so the tree's structure is the next fix to look at,
together with the density, which stays above 65% after the tree in seven squares.

Not run: detailed route, extraction and the ECO stage on run s.
