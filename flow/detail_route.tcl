source flow/backend.tcl

read_physical_views
read_db $backend_dir/7_grt.odb
set block [ord::get_db_block]

# DETAILED ROUTE
if {![grt::have_routes]} {
  fail "$backend_dir/7_grt.odb holds no global routes"
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $report_dir/8_route_drc.rpt -output_maze $report_dir/8_route_maze.log \
  -drc_report_iter_step 10 -verbose 1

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
if {![design_is_routed]} {
  fail "nets left unrouted"
}
puts "8_route: [drt::detailed_route_num_drvs] routing violations"
report_design_area
count_cells 8_route

write_db $backend_dir/8_route.odb
