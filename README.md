# Annobon-ULEQ

Annobon-ULEQ is the uplink equalizer for high-speed-train cells in our base-station baseband chip. It
takes resource elements from the slot buffer, estimates each 20-PRB subband's channel from its two
reference symbols, interpolates the estimate over the slot with weights from a two-path Doppler model,
whitens and combines the two receive antennas, tracks the residual phase per subcarrier, and passes
equalized symbols with a gain to the demapper. It is built as one flat ASAP7 macro, `uleq`, for
1.0625 GHz, with nine 256x64 SRAMs. The chip carries four instances.

The block is **not signed off**. It is placed within the clock's margin and has a clock tree, but is
not yet routed (see the table and `signoff/pending`).

![Placement of uleq](runs/uleq_placement.png)

Placement of run f (`runs/runs.csv`): SRAMs along the north and south edges of the west part, the lane's
bit-sliced register columns running west to east through the band between the SRAM rows, element inputs
on the west edge, outputs on the east edge, register access and clocks on the north edge, scan on the
south edge.

## Targets and results

Runs d to i are recorded in `runs/`. Run i is `make place` on 3f80e49; run g, on the RTL of 558af4b,
is the placement taken on to the clock tree.

| target | specification | measured | from |
|---|---|---|---|
| clock `clk_core` at SS, after placement and repair | 941 ps, WNS no worse than -47 ps | WNS -3.8 ps, TNS -64.1 ps (run g: -10.5 ps, TNS -237.9 ps) | run i |
| element rate | 500 to 1,000 per 1,000 cycles | 500 (`LANE_CYCLES = 2`) | bench `workload` |
| size | about 52,000 placed cells | 142,339 synthesized, 159,738 placed | run i |
| utilization | 54% | 55.3% of cells and SRAMs over the 261.4 x 205.2 um core | run i |
| outline | about 1.3:1, west to east | 1.27:1 | `flow/settings.tcl` |
| SLVT share | at most 25% of cells | 1.9% | run i |
| correction loop | within 24 cycles (12 by design) | 11 cycles at half rate | `doc/lane.rst`, bench assertions |
| bench | every run bit-exact against the model | 12 of 12 | `signoff --only bench` |
| coverage | 90% of lines and branches | 99.1% lines, 97.9% branches | `signoff --only coverage` |
| mutants | 85% of 30, 70% of 20 in control | 100%, 95% | `signoff --only mutants` |
| M7 reservation | one third of the tracks, evenly spread | bundles of 64 tracks in 192, held by the floorplan check (the route check waits for a routed database) | `make check-floorplan`, `make check-m7-routes` |
| slice placement | within 1 um of the scripted site | 9,863 registers, none beyond 1 um | `make check-slices` on the 19:50 placement |
| scan | full scan, 16 chains, one domain each | 16 chains of 564 to 1,160 flops flush the pattern | `make scan-flush`, `make check-scan` |
| clock trees at SS and FF | skew within 94 ps, `clk_cfg`'s mean insertion within half a root buffer of `clk_core`'s | `clk_core` skew 83.4 ps at SS and 60.4 ps at FF, `clk_cfg` 7.9 and 5.9 ps. `clk_cfg`'s mean is +5.3 ps from `clk_core`'s at SS (bound 12.6 ps) and -11.9 ps at FF (bound 7.3 ps), which fails | `make check-clocks` on run f's clock tree |
| hold at FF | not negative | +2.4 ps after the clock tree; -162.4 ps on global-route parasitics | clock tree and global route of run f |
| IR drop, DRC, LVS | 2% per rail, clean | not run yet | |

All figures come from runs on this machine with the ASAP7 kit's abstract SRAM views, so the timing
figures are estimates. The early sign-off run (`signoff run --early`) passes on the placed database.

## Status

Closed: the specification and the bit-exact model, the full-size RTL at both lane rates, the testbench
with its twelve runs, coverage and mutants, the four-state check, the bench with assertions on, the
constraints for `func` and `shift`, and the flow through global placement and repair on the designed
floorplan within the clock's margin (run i, -3.8 ps), with its own checks of the floorplan, scan chains,
slices and Vt share.

Open: the cell count against the estimate, routing, GDS and the full sign-off run. The stages after
placement are scripts in `flow/backend.mk`. On run g's placement the clock tree gave -6.4 ps at SS with
hold met at SS (+16.4 ps) and FF (+2.5 ps) (`runs/2026-12-21-placement.rst`). Global route on run f's
tree timed at -1,174.5 ps until critical nets were routed resistance-aware
(`runs/2026-12-20-global-route.rst`). `signoff/pending` lists each open item with its figure.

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
layout picture.

## Use

The test command is

    make ci

which checks the lock and the generated vectors, runs `signoff run signoff/uleq.toml --only
lock,design,bench,coverage,mutants`, the four-state check, the bench with assertions on, the flow
through placement (`make place`), `signoff run --early` on the placed database and the floorplan check,
each with its planted fault where it is the project's own. It ends with a line `N passed, N failed`.

Other targets: `make synth`, `make floorplan`, `make place`, `make check-floorplan`, `make four-state`,
`make bench-assertions`, `make check-clocks` (on a database with a clock tree) and `make check-m7-routes`
(on a routed one), each own check with a `-fault` target that must fail. `python3 model/gen_cases.py`
rewrites the vectors and `python3 scripts/gen_tables.py` the tables.
