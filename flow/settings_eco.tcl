# ECO STAGE SETTINGS
# Read by flow/eco.tcl and flow/eco_route.tcl alone, so that a change here repeats the ECO stage and
# not the stages before it.

# ROUNDS
# Round 1 repairs the routed database on its extraction, and round 2 repairs round 1's routed database
# again on its own extraction (ECO_ROUND). A round repairs the nets that it changes on placement
# estimates and only then routes them: on run aj's ECO route, 100 test-enable pins that the estimate
# had under the slew limit came out over it, up to 454.4 ps at FF against 320 ps. In round 2 those
# nets are routed and extracted. Cells that a round inserts by name carry its number after round 1.
set eco_round 1
if {[info exists ::env(ECO_ROUND)] && $::env(ECO_ROUND) ne ""} {
  set eco_round $::env(ECO_ROUND)
}
if {$eco_round ni {1 2}} {
  fail "ECO_ROUND must be 1 or 2, not '$eco_round'"
}
set eco_name [expr {$eco_round == 1 ? "8_eco" : "8_eco$eco_round"}]
set eco_source [expr {$eco_round == 1 ? "8_route" : "8_eco"}]
set eco_tag [expr {$eco_round == 1 ? "" : "${eco_round}_"}]

# Nets that the ECO buffers are repaired on placement estimates and only then routed, so the slew and
# load limits keep a margin there. With 10%, the test-enable nets that run ac's ECO repaired came out
# up to 19% over the slew limit after its route (380.8 ps against 320 ps at FF).
set eco_slew_margin 20
set eco_cap_margin 10
# Each DRT-1231 stop costs the router's setup again, so the ECO route gives up after three.
set eco_route_attempts 3
# Router passes of the ECO route, as drt::step_dr arguments: region size in gcells, offset, maze
# iterations, DRC, marker and fixed-shape costs, marker decay, rip-up mode and guide following. Mode 3
# routes only nets without wires, mode 0 rips up only nets at a violation. The last repair pass repeats.
set eco_incremental_steps {
  {7 0 3 8 0 8 0.95 3 1}
  {7 -2 8 8 32 8 0.95 3 1}
  {7 -5 8 8 32 8 0.95 3 1}
}
set eco_repair_steps {
  {7 0 8 8 32 8 0.95 0 1}
  {7 -2 8 8 64 8 0.95 0 1}
  {7 -5 8 16 128 16 0.95 0 1}
  {7 -3 8 32 256 32 0.95 0 1}
}

# CLOCK GATE SIZES
# A clock gate copy whose registers see more clock slew than the bound at the balance corner, in ps,
# takes the next size up of its threshold voltage. Sign-off bounds clock slew to 60 ps at TT, which
# came to 1.36 to 1.51 times that at SS on run ac's final database (median 1.46); every one of the 147
# register clock pins over it sat behind an ICGx2 copy of 14 to 17 registers, at 86.9 ps or more at SS.
set gate_slew_bound 80.0
set gate_sizes {1 2 3 4 5}

# CAPTURE CLOCK DELAY
# The buffer, the setup slack that the delayed registers keep on the paths that they launch, the hold
# floor, the latest that their clock may come after its mean at the balance corner, all in ps on late
# arrivals, the failing endpoints read and the leaves tried at most. make check-clocks bounds each
# tree's skew to 94 ps (run ac: 50.5 ps at SS); on run ac's route most failing endpoints sat on leaves
# up to 14 ps after the mean, which a bound of 25 ps kept from their buffer.
set skew_buffer BUFx2_ASAP7_75t_L
set skew_launch_margin 10.0
set skew_hold_floor -10.0
set skew_late_bound 40.0
set skew_endpoints 5000
set skew_leaf_limit 160
