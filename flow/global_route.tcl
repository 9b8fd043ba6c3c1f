source flow/backend.tcl

read_physical_views
read_corner_views
read_db $backend_dir/6_cts.odb
set_dont_use $synth_dont_use
read_constraints_after_tree $flow_sdc
set_wire_parasitics
set block [ord::get_db_block]

# M7 BUNDLES
# The floorplan's obstructions keep the reserved M7 tracks free; routing must find them in place.
set m7 [[ord::get_db_tech] findLayer M7]
set bundles 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m7} {
    incr bundles
  }
}
if {$bundles != $bundle_count} {
  fail "$bundles M7 obstructions in the database, not the floorplan's $bundle_count bundles"
}

# GLOBAL ROUTE
# Signals use M2 to M7 and the clocks M4 to M6; M8 and M9 carry power alone. The router stops on
# any overflow.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report $report_dir/7_grt_congestion.rpt
pin_access

# Critical nets are routed resistance-aware, with their slack taken from placement parasitics. Without
# it, clearing the overflow in the lane's columns sent control, gain and gated clock nets on detours of
# up to nine times their pin box, and setup fell from -106.5 ps to -1,174.5 ps.
set timing_driven [list -resistance_aware -critical_nets_percentage $critical_nets_percentage]
estimate_parasitics -placement
global_route -congestion_report_file $congestion_report -verbose {*}$timing_driven
estimate_parasitics -global_routing
report_corners 7_grt_routed

# REPAIR
# Design repair works on the routed parasitics; moved and new cells are routed again incrementally.
repair_design -slew_margin $design_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_grt_congestion_design.rpt {*}$timing_driven
# Timing repair works on placement parasitics. On routed parasitics every move re-routes its nets with
# the router's 3D maze: run k's setup repair ran 70 minutes at 172,000 nets without finishing its first
# 79 endpoints, where the tree stage's repair on placement parasitics takes minutes. The slack on the
# routed parasitics is reported below, and what is left stands in sign-off; a repair on extracted
# parasitics after detailed routing is the ECO stage. The incremental route starts ahead of the
# repair, so that it routes every net that the repair and the legalization change. Buffer removal is
# left out: it merges two nets, and on the placements of runs m and n4 the incremental router stopped
# with GRT-0013 on a merged net it did not hold.
global_route -start_incremental
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent -skip_buffer_removal
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_grt_congestion_timing.rpt \
  {*}$timing_driven
# Timing repair on placement parasitics and its incremental route left 58 pins over the slew limit on
# the routed parasitics of run ac, where the design repair before it had found 7; design repair runs
# once more on the routed parasitics.
estimate_parasitics -global_routing
repair_design -slew_margin $design_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/7_grt_congestion_slew.rpt {*}$timing_driven
check_placement -verbose

# ANTENNAS
# The ASAP7 technology has no antenna rules and its library no diode. The check must find nothing,
# since no repair is possible.
if {[check_antennas -report_file $report_dir/7_grt_antennas.txt] > 0} {
  fail "antenna violations after global route"
}

# CHECKS
global_connect
check_supplies
estimate_parasitics -global_routing
report_corners 7_grt
report_clocks 7_grt
report_limits 7_grt
count_cells 7_grt

write_guides $backend_dir/7_grt.guide
write_db $backend_dir/7_grt.odb
