source flow/backend.tcl

# PASSES
# The router runs up to 64 passes and stops early once clean. ROUTE_ITERATIONS cuts a run short: on
# the 172,000 cells of run j each pass took 60 to 95 minutes and 47 GB, so a first pass through the
# whole flow stops after one and leaves its violations to the report and the sign-off run.
set end_iteration 64
if {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""} {
  set end_iteration $::env(ROUTE_ITERATIONS)
}
if {![string is integer -strict $end_iteration] || $end_iteration < 1 || $end_iteration > 64} {
  fail "ROUTE_ITERATIONS must be a whole number from 1 to 64, not '$end_iteration'"
}

read_physical_views
read_db $backend_dir/7_grt.odb
set block [ord::get_db_block]

# DETAILED ROUTE
if {![grt::have_routes]} {
  fail "$backend_dir/7_grt.odb holds no global routes"
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# The router counts its passes from 0 and runs the one that -droute_end_iter names as well: run k's
# route with -droute_end_iter 1 ended pass 0 and then started pass 1. On OpenROAD-flow-scripts' gcd
# example for ASAP7, -droute_end_iter 0 stopped after pass 0 (63 violations) and 1 ran pass 1 as well
# (9 violations). ROUTE_ITERATIONS=1 therefore gives it 0.
detailed_route -output_drc $report_dir/8_route_drc.rpt -drc_report_iter_step 10 \
  -droute_end_iter [expr {$end_iteration - 1}] -verbose 1

# ANTENNAS
if {[check_antennas -report_file $report_dir/8_route_antennas.txt] > 0} {
  fail "antenna violations after detailed route"
}

# FILL
# Fill has no shapes but the rails, so it goes in after routing without touching a wire.
filler_placement $fill_masters
check_placement -verbose
global_connect
check_supplies

# CHECKS
# A route cut short by ROUTE_ITERATIONS may leave nets unrouted; it still writes its database, so
# that the final stage and the sign-off run's routing and LVS checks name them.
if {![design_is_routed -verbose]} {
  if {$end_iteration == 64} {
    fail "nets left unrouted"
  }
  puts "8_route: nets left unrouted after $end_iteration passes; the database is written for sign-off"
}
puts "8_route: [drt::detailed_route_num_drvs] routing violations"
report_design_area
count_cells 8_route

write_db $backend_dir/8_route.odb
