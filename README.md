# Annobon-ULEQ

Annobon-ULEQ is the uplink equalizer for high-speed-train cells in our base-station baseband chip. It
takes resource elements from the slot buffer, estimates each 20-PRB subband's channel from its two
reference symbols, interpolates the estimate over the slot with weights from a two-path Doppler model,
whitens and combines the two receive antennas, tracks the residual phase per subcarrier, and passes
equalized symbols with a gain to the demapper. It is built as one flat ASAP7 macro, `uleq`, for
1.0625 GHz, with nine 256x64 SRAMs. The chip carries four instances.

The block is **not signed off**. It is placed within the clock's margin, has its clock trees and is
globally routed with no overflow, but detailed routing has not finished (run j, see the table and
`signoff/pending`), so there is no GDS and no sign-off verdict yet.

![Placement of uleq](runs/uleq_placement.png)

Placement of run f (`runs/runs.csv`): SRAMs along the north and south edges of the west part, the lane's
bit-sliced register columns running west to east through the band between the SRAM rows, element inputs
on the west edge, outputs on the east edge, register access and clocks on the north edge, scan on the
south edge.

## Targets and results

Runs d to j are recorded in `runs/`. Run j is `make signoff` on a clean checkout of edf206a (detailed
route from 66fcb03), and repeats run i's placement to the cell.

| target | specification | measured | from |
|---|---|---|---|
| clock `clk_core` at SS, after placement and repair | 941 ps, WNS no worse than -47 ps | WNS -3.8 ps, TNS -64.1 ps | run j (and run i) |
| clock `clk_core` at SS, after the clock tree and after global route | 941 ps, met at sign-off | -39.6 ps, TNS -106.6 ps after the tree; -10.9 ps, TNS -28.4 ps after global route and repair | run j |
| hold at SS and FF | not negative | +15.3 and +3.3 ps after the tree; +15.6 and +5.5 ps after global route and repair | run j |
| global route | no overflow | none, after 9 extra iterations, 1,628,663 um | run j |
| detailed route | no violation | 57,878 violations after the first pass, which peaked at 47.8 GB; not finished | run j |
| element rate | 500 to 1,000 per 1,000 cycles | 500 (`LANE_CYCLES = 2`) | bench `workload` |
| size | about 52,000 placed cells | 142,339 synthesized, 159,738 placed, 172,768 after global route | run j |
| utilization | 54% | 55.3% of cells and SRAMs over the 261.4 x 205.2 um core after placement, 57.8% after the tree | run i, run j |
| outline | 54% at about 1.3:1 for the measured area | 273.24 x 209.52 um (1.30:1, 54.1% for run j's area) from run k on; runs to j built 261.36 x 205.2 um (57.8%) | `flow/settings.tcl`, `doc/floorplan.rst` |
| SLVT share | at most 25% of cells | 1.9% after placement, 3.1% after global route | run j |
| correction loop | within 24 cycles (12 by design) | 11 cycles at half rate | `doc/lane.rst`, bench assertions |
| bench | every run bit-exact against the model | 12 of 12 | `signoff --only bench` |
| coverage | 90% of lines and branches | 99.1% lines, 97.9% branches | `signoff --only coverage` |
| mutants | 85% of 30, 70% of 20 in control | 100%, 95% | `signoff --only mutants` |
| M7 reservation | one third of the tracks, evenly spread | bundles of 64 tracks in 192, held by the floorplan check (the route check waits for a routed database) | `make check-floorplan`, `make check-m7-routes` |
| slice placement | within 1 um of the scripted site | 9,863 registers, none beyond 1 um | `make check-slices` on the 19:50 placement |
| scan | full scan, 16 chains, one domain each | 16 chains of 564 to 1,160 flops flush the pattern | `make scan-flush`, `make check-scan` |
| clock trees at SS and FF | skew within 94 ps, `clk_cfg`'s mean insertion within half a root buffer of `clk_core`'s | `clk_core` skew 83.4 ps at SS and 60.4 ps at FF on run f's tree (`make check-clocks`). On run j `clk_cfg`'s mean is +7.7 ps from `clk_core`'s at SS and -10.5 ps at FF after the tree, and +15.4 and -5.3 ps after global route, against about 12.7 and 7.3 ps, which fails. a08004d balances both corners (+2.9 and +1.5 ps after the tree stage on a copy of run j's placement), not yet routed | stage logs of run j, `runs/2026-12-21-clock-balance.rst` |
| IR drop, DRC, LVS, antennas | 2% per rail, clean | not run: no routed database | |

All figures come from runs on this machine with the ASAP7 kit's abstract SRAM views, so the timing
figures are estimates. The early sign-off run (`signoff run --early`) passes on the placed database.

## Status

Closed: the specification and the bit-exact model, the full-size RTL at both lane rates, the testbench
with its twelve runs, coverage and mutants, the four-state check, the bench with assertions on, the
constraints for `func` and `shift`, and the flow through global placement and repair on the designed
floorplan within the clock's margin (run i, -3.8 ps), with its own checks of the floorplan, scan chains,
slices and Vt share.

Open: the cell count against the estimate, detailed routing, GDS and the full sign-off run. `make
signoff` builds every stage from a clean checkout; run j took it through global route with no overflow
and -10.9 ps at SS, hold met at both corners. Its detailed route needed more than the machine's 47 GB
(killed at 49 GB) and, with a swap file added, ended its first pass with 57,878 violations
(`runs/2026-12-21-signoff-j.rst`). The next runs build the outline derived from run j's area
(`doc/floorplan.rst`) and give M5 and M7 more room at global route. `signoff/pending` lists each open
item with its figure.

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
layout picture. Detailed routing of the present design needs more than 47 GB of memory (run j), so
`make signoff` needs a machine with 64 GB or a swap file.

## Use

The test command is

    make ci

which checks the lock and the generated vectors, runs `signoff run signoff/uleq.toml --only
lock,design,bench,coverage,mutants`, the four-state check, the bench with assertions on, the flow
through placement (`make place`), `signoff run --early` on the placed database, the floorplan check and
the checks of scan, slices, Vt share, M7 routes and the scan flush, each with its planted fault where it
is the project's own. It ends with a line `N passed, N failed`.

    make signoff

builds every stage (`make cts`, `grt`, `route`, `final`, `gds`, `views`), then runs `signoff run
signoff/uleq.toml` whole and the project's own checks on the final database, and fails if any of them
fails. It takes hours (run j reached detailed routing after 95 minutes).

Other targets: `make synth`, `make floorplan`, `make place`, `make check-floorplan`, `make four-state`,
`make bench-assertions`, `make check-clocks` (on a database with a clock tree) and `make check-m7-routes`
(on a routed one), each own check with a `-fault` target that must fail. `python3 model/gen_cases.py`
rewrites the vectors and `python3 scripts/gen_tables.py` the tables.
