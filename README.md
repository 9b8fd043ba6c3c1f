# Annobon-ULEQ

Annobon-ULEQ is the uplink equalizer for high-speed-train cells in our base-station baseband chip. It
takes resource elements from the slot buffer, estimates each 20-PRB subband's channel from its two
reference symbols, interpolates the estimate over the slot with weights from a two-path Doppler model,
whitens and combines the two receive antennas, tracks the residual phase per subcarrier, and passes
equalized symbols with a gain to the demapper. It is built as one flat ASAP7 macro, `uleq`, for
1.0625 GHz, with nine 256x64 SRAMs. The chip carries four instances.

The block is **not signed off**. The last back end is run ak (`runs/2026-12-25-register-names-ak.rst`):
`make views` at 12 threads from synthesis of d793735's RTL, which mends four faults found after the
RTL freeze (a Doppler fit landing after an apply's reset, a `clk_cfg` reset copying reset values into
the shadows, a weight job not abandoned at a subband start, valids high for two edges into a reset),
with the present flow. A whole sign-off run on its final database (`signoff run -j 10 --record`, 69 minutes) ends `SIGNOFF OPEN`, with rtl, slack and electrical open and on the pending list and 25 checks passed. It gives setup -0.032 ps at
SS on one endpoint of 38,220, passes every hold item (worst +8.1 ps at FF), passes the clocks check, the static IR drop (1.66% on VDD, 1.87% on VSS at 109.9 mW), power, routing, parasitics, corners, placement, macros, grid, DRC, LVS, the bench on both netlists, equivalence, crossings, the SDC checks, size and structure, finds 80 to 95
clock gates' test-enable pins over the 320 ps slew (worst 487.6 ps at FF), and finds 119 registers
whose next states differ from the RTL in its comparison of the final netlist with the RTL, every one
of them, by the check's own note, through registers without a partner: a state machine that synthesis
recoded and 45 RTL registers. The earlier back ends (run aj:
-4.4 ps; run ah on run ac's route: -12.3 ps) are in `runs/`.

![Routed layout of uleq](runs/uleq_routed.png)

Run ak's final database (`runs/2026-12-25-register-names-ak.rst`), drawn by
`scripts/layout_picture.tcl` under `xvfb-run` and reduced to 16 colours with ImageMagick: SRAMs along
the north and south edges of the west part, the lane's bit-sliced register columns running west to
east through the band between the SRAM rows, element inputs on the west edge, outputs on the east
edge, register access and clocks on the north edge, scan on the south edge. At this scale the wires
hide the cells. The south-east corner of the core is almost empty.
`runs/uleq_placement.png` is run n4's database after the clock tree (bf60851), without routes:
the output FIFO's entry columns stand in the flanks north and south of the band, and the middle of the
band east of the SRAMs is thinner than in run l.

## Targets and results

Runs d to n are recorded in `runs/`. Run n4 is `make grt` on a clean clone of bf60851, the present RTL,
floorplan and clock tree stage; its global route stage ran with 3b4f872's script. Run j is `make signoff` on a clean checkout of edf206a (detailed
route from 66fcb03) on the first core. Run k is `make signoff ROUTE_ITERATIONS=1` on a clean checkout
of 8146927 (global route from d619ca4) on the derived outline. Run l is `make signoff
ROUTE_ITERATIONS=1` on a clean checkout of 7df6bbc (route from d53d2e1, views and sign-off from
c85fb03), the first run to reach the GDS and a whole sign-off run; up to global route its figures equal
run k's.

| target | specification | measured | from |
|---|---|---|---|
| clock `clk_core` at SS, after placement and repair | 941 ps, WNS no worse than -47 ps | WNS -29.5 ps (TNS -539.5 ps); run aj: -81.8 ps, run n4: +0.4 ps | run ak (same figure from CI's clean clone of e868bf8) |
| clock `clk_core` at SS, after the clock tree, global route and detailed route | 941 ps, met at sign-off | -45.9 ps after the tree, -25.9 ps after global route, -15.8 ps on the route's extraction, -1.1 ps after the first ECO round, -0.0 ps in the final stage's report after the second; sign-off's slack check -0.032 ps (1 of 38,220 endpoints); run aj: -4.4 ps; run l: -102.3 ps | run ak, run aj, run l |
| hold at SS and FF | not negative | every hold item of sign-off's slack check passes, worst +8.1 ps at FF (864 hold buffers from the tree stage, 210 and 8 from the two ECO rounds); run l: 9,083 buffers, -25.5 ps at FF | run ak, run l |
| global route | no overflow | none, 1,712,127 um, 5.7 GB peak | run ak |
| detailed route | no violation | 0 violations after 12 passes, 5,196 s at 12 threads, 42.0 GB at its peak; the ECO rounds' routes of 510 and 22 changed nets: 0 after 8 passes each, 43.1 and 42.5 GB | run ak |
| element rate | 500 to 1,000 per 1,000 cycles | 500 (`LANE_CYCLES = 2`) | bench `workload` |
| size | about 145,000 synthesized cells, about 175,000 after the tree and hold repair (corrected at RTL freeze from the first estimate of 52,000) | 142,406 synthesized, 160,615 placed, 164,861 after the tree (run ak); run l: 173,249 in the final database | run ak, run l |
| utilization | 54% | 52% of cells and SRAMs over the 273.24 x 209.52 um core after placement | run ak |
| outline | 54% at about 1.3:1 for the measured area | 273.24 x 209.52 um (1.30:1, 54.1% for run j's area) from run k on; runs to j built 261.36 x 205.2 um (57.8%) | `flow/settings.tcl`, `doc/floorplan.rst` |
| SLVT share | at most 25% of cells | 3.6% after placement, 4.6% after the tree, 4.8% in the final database | run ak |
| correction loop | within 24 cycles (12 by design) | 11 cycles at half rate | `doc/lane.rst`, bench assertions |
| bench | every run bit-exact against the model | 12 of 12; with the RTL's assertions 15 of 15, three of them at full rate | `signoff --only bench`, `make bench-assertions` (785dee9) |
| coverage | 90% of lines and branches | 99.30% lines, 97.95% branches | `signoff --only coverage` (d793735) |
| mutants | 85% of 30, 70% of 20 in control | 100%, 95% (one control survivor, shown by an RTL assertion only: `doc/verification.rst`) | `signoff --only mutants` (d793735) |
| M7 reservation | one third of the tracks, evenly spread | bundles of 64 tracks in 192, held by the floorplan check; on run ak's final database no signal shape lies in a bundle (a one-pass route left 279 in run l) | `make check-floorplan`, `make check-m7-routes` on run ak |
| slice placement | within 1 um of the scripted site | 9,863 registers, none beyond 1 um | `make check-slices` on run ak's final database |
| scan | full scan, 16 chains, one domain each | 15 chains of 1,163 or 1,164 `clk_core` flops and one of 564 `clk_cfg` flops, stitched again after the tree in tree order; the seven chains of 1,163 return the pattern inverted; the flush passes on the final netlist | `make check-scan`, `make scan-flush` on run ak's final database and netlist |
| clock trees at SS and FF | skew within 94 ps, `clk_cfg`'s mean insertion within half a root buffer of `clk_core`'s; sign-off: clock slew 60 ps at TT, port registers within 47.05 ps of the mean | sign-off's clocks check passes every item (16 of 16) on run ak's final database; `make check-clocks` passes (skew 76.0 ps at SS, 45.5 ps at FF, `clk_cfg` +5.1 ps from `clk_core`'s mean at SS) | run ak |
| IR drop | 2% per rail | 1.66% on VDD (11.6 mV), 1.87% on VSS (13.1 mV), static, at 109.9 mW (TT, `workload` activity), on run ak's final database; run aj: 1.66% and 1.88% at 110.2 mW at TT | run ak, whole sign-off run; run aj |
| DRC, LVS, antennas | clean | on run ak's final database and GDS sign-off's drc (the kit's deck on 128 of the die's 638 windows), lvs (metal and vias traced to the cells' pins; the kit has no LVS deck) and routing (6 of 6 rule items) pass; antennas not applicable (the kit has no antenna rules); run l's one-pass route failed 24 of 27 DRC items | run ak, run aj |

All figures come from runs on this machine with the ASAP7 kit's abstract SRAM views, so the timing
figures are estimates. The early sign-off run (`signoff run --early`) passes on the placed database.

## Status

Closed: the specification and the bit-exact model, the full-size RTL at both lane rates, the testbench
with its twelve runs, coverage and mutants, the four-state check, the bench with assertions on, the
constraints for `func` and `shift`, and the flow through global placement and repair on the designed
floorplan within the clock's margin (run i, -3.8 ps), with its own checks of the floorplan, scan chains,
slices and Vt share.

Since run l: the lane's output FIFO entries stand in the flanks and a density screen thins the
band during global placement (densest square after the tree 84.6% -> 68.6%, runs n), the scan chains
are stitched again in clock tree order (hold buffers 9,083 -> 1,736), the tree is kept off M7, two RTL
paths were retimed (pilot generator, whitening lookup), a post-route ECO stage exists, and CI runs its
two tracks side by side (28 minutes). Since run o: the power grid joins the M1 and M2 rails with one
cut every 1.08 um instead of every 36 nm (the router's memory after a fifth of its first pass 31.9 ->
20.2 GB, runs o and o1), the flow's wire model is fitted to an extraction of o1's route (capacitance
15% above the platform's over the block, 65% on M7, `scripts/fit_layer_rc.py`), and the Doppler
unit's root lookup is retimed (run q). Since run s: each clock gate is copied to groups of at most 16
of its registers and the copies are leaves of one tree from each clock port, where the tree builder
had built the gates a tree of their own beside the register tree (run w: mean insertion at SS 410.4
-> 364.3 ps, TNS after global route -27,386 -> -6,105 ps).

Since run w: the ECO stage balances `clk_cfg`'s root chain again on the extraction (run ac: +37.2 ps
-> +3.4 ps from `clk_core` at SS on the final extraction), and run ac took d5e6d68 from placement
through the ECO stage to -33.7 ps of setup at SS on its final extraction, with every hold item of
sign-off's slack check passing. Since run ac: the ECO stage sizes up clock gate copies over 80 ps of
clock slew at SS and delays failing endpoints' leaves where launch slack allows (run ah on run ac's
route: -33.7 -> -12.3 ps, sign-off's clocks check passes), and the tree stage builds ICGx3 copies,
leaves early leaves undelayed where their registers launch critical paths, and repairs slew with a 20%
margin (trial ag after global route: -40.7 -> -36.3 ps, 58 -> 0 slew violations).

Since run ah: four RTL faults were mended after the freeze (02ad0a6, d793735) with tests that fail on
the earlier RTL, and run aj took the mended design through the flow from synthesis. Since run aj:
synthesis maps register arrays to flops before its generic passes, so that every flop keeps its RTL
element's name (36eb490; run aj's netlist had the pilot generator's arrays widened four carriers to a
word), and the ECO stage runs a second round on the first round's routed database (e868bf8). Run ak
took both from synthesis: placement -29.5 ps (run aj -81.8 ps), the route's extraction -15.8 ps
(-26.6 ps), and -0.0 ps on the final database (-4.4 ps).

Open: sign-off's comparison of the final netlist with the RTL (on run ak 119 registers differ and 143
stay undecided, through the recoded state machine `u_input.subband_q` and 45 RTL registers without a
partner; keeping their names in synthesis is the next step), setup after routing (-0.032 ps at SS on
one endpoint of run ak's final database, `u_frontend.descramble_sample[51]` to
`u_frontend.smooth_z[54]`), slew on 80 to 95 clock gates' test enables (up to 487.6 ps against 320 ps
at FF; on the three pins traced the net is driven by one `BUFx24` wire repair buffer with 83 loads,
which the second ECO round's repair on routed parasitics left unchanged), the 65% density measure (7
squares up to 70.6% on run ak), and a `make signoff` on a clean checkout. Run ak's stages took 332
minutes at 12 threads (placement 54, tree 39, global route 38, route 87, the two ECO rounds 48 and 52,
final stage, GDS and views 12), and run l's whole sign-off run 2.5 hours, so `make signoff` is longer
than one working session on this machine. A limit of 64 loads a net (run ab) and setup repair on
lengthened wires (trial ad) were tried and not taken.
`signoff/pending` lists each open item with its figure;
`runs/signoff.csv` holds run ak's recorded figures.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the SRAM's behavioural model |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking top-level testbench |
| `tests/` | vectors (`cases/`), the four-state harness and planted faults for the project's own checks |
| `constraints/` | SDC by mode (`uleq_func.sdc`, `uleq_shift.sdc`, `uleq_flow.sdc`), by clock and interface |
| `flow/` | the Tcl flow, run by make, one database per stage under `build/flow/` |
| `scripts/` | table generator, CI script and the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, floorplan, integration notes, design review, unit notes |
| `runs/` | run table and records, layout picture |

## Tools

The project needs the `signoff` command, which is the project's sign-off; only `SIGNOFF PASS` signs the
block off. It also uses Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, Python 3 and
the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `xvfb-run` (Debian's `xvfb`) draws the
layout picture. The detailed route peaked at 42.0 GB at 12 threads with the power grid's sparse rail
cuts (run ak; run ac 40.2 GB at 8 threads, run l 47.7 GB with pdngen's dense ones), and the ECO
rounds' routes at 43.1 and 42.5 GB (run ak; run aj 43.6 GB),
so on a machine of 47 GB `make signoff` keeps a swap file as margin; run ac turned on 16 GB of it
during its ECO route, when a trial shared the machine. `scripts/setup_swap.sh`, run once as root, adds a 40 GB swap file at
`/var/cache/swapfile` (its two arguments change the size and the path) and does nothing when that much
swap is on already. A reboot turns the swap off, and running the script again turns it back on.

## Use

The test command is

    make ci

which checks the lock and the generated vectors, runs `signoff run signoff/uleq.toml --only
lock,design,bench,coverage,mutants`, the four-state check, the bench with assertions on, the flow
through placement (`make place`), `signoff run --early` on the placed database, the floorplan check and
the checks of scan, slices, Vt share, M7 routes and the scan flush, each with its planted fault where it
is the project's own. It ends with a line `N passed, N failed`. The RTL checks run beside the flow,
and the checks of the placed database beside each other, each step with its log in `build/ci/`. CI
thus takes about as long as `make place` and the early run together. On clean clones of c193eae and
d5e6d68, with empty build folders and nothing else on the machine, it took 2,629 s and 2,917 s
(`make place` 2,289 s and 2,595 s); on d686e4a 2,997 s, beside a detailed route on the same machine,
and on e868bf8 3,343 s (`make place` 3,155 s), beside run ak's placement and tree stages. This is well above the 20-minute aim because `make place` alone
takes 38 to 43 minutes here (26 minutes in an earlier session).

    make signoff

builds every stage (`make cts`, `grt`, `route`, `eco`, `eco2`, `final`, `gds`, `views`), then runs
`signoff run signoff/uleq.toml` whole and the project's own checks on the final database, and fails if
any of them fails. It takes hours: in run ak the stages from synthesis to the views took 332 minutes
at 12 threads (run aj, with one ECO round, 237), the longest the detailed route (5,196 s, 42.0 GB),
placement (3,222 s) and the two ECO rounds (2,896 s and 3,121 s, their routes 43.1 and 42.5 GB); run
l's whole sign-off run took 2 hours 30 minutes and the own checks after it 11 minutes. `make signoff
ROUTE_ITERATIONS=N` stops the detailed router after N passes. Every stage adds a line with its wall
time and peak resident memory to `build/flow/reports/runtime.txt` (`1_synth 159 s 657 MB`).

Other targets: `make synth`, `make floorplan`, `make place`, `make check-floorplan`, `make four-state`,
`make bench-assertions`, `make check-clocks` and `make check-density` (on a database with a clock
tree), `make check-m7-routes` (on a routed one) and `make check-views` (on the hand-off views), each own
check with a `-fault` target that must fail. `python3 model/gen_cases.py`
rewrites the vectors and `python3 scripts/gen_tables.py` the tables.
