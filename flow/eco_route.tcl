source flow/backend.tcl
source flow/settings_eco.tcl

set repaired_db $backend_dir/${eco_name}_repaired.odb
source $report_dir/${eco_name}_repair.tcl

# PASSES
# ROUTE_ITERATIONS caps the router's passes here as in the route stage.
set end_iteration 64
if {[info exists ::env(ROUTE_ITERATIONS)] && $::env(ROUTE_ITERATIONS) ne ""} {
  set end_iteration $::env(ROUTE_ITERATIONS)
}
if {![string is integer -strict $end_iteration] || $end_iteration < 1 || $end_iteration > 64} {
  fail "ROUTE_ITERATIONS must be a whole number from 1 to 64, not '$end_iteration'"
}

read_physical_views
read_db $repaired_db
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Returns the nets on the pins that the router named in DRT-1231 messages.
proc unreachable_nets {messages} {
  set block [ord::get_db_block]
  set nets {}
  foreach line [split $messages "\n"] {
    if {![string match *DRT-1231* $line]} continue
    foreach token [regexp -all -inline {[^\s()]+} $line] {
      set token [string trimright $token .,:;]
      set net [$block findNet $token]
      set split [string last / $token]
      if {$net eq "NULL" && $split > 0} {
        set inst [$block findInst [string range $token 0 [expr {$split - 1}]]]
        if {$inst ne "NULL"} {
          set iterm [$inst findITerm [string range $token [expr {$split + 1}] end]]
          if {$iterm ne "NULL"} {
            set net [$iterm getNet]
          }
        }
      }
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# Runs the router pass by pass: the incremental passes first, then passes that rip up only the nets
# at a violation, until none is left or the limit is reached.
proc route_changed_nets {end_iteration} {
  detailed_route -single_step_dr -output_drc $::report_dir/${::eco_name}_drc.rpt -verbose 1
  set pass 0
  foreach step $::eco_incremental_steps {
    if {$pass >= $end_iteration} break
    drt::step_dr {*}$step
    incr pass
    puts "$::eco_name: pass $pass (incremental), [drt::detailed_route_num_drvs] violations"
  }
  set index 0
  while {$pass < $end_iteration && [drt::detailed_route_num_drvs] > 0} {
    drt::step_dr {*}[lindex $::eco_repair_steps [expr {min($index, [llength $::eco_repair_steps] - 1)}]]
    incr pass
    incr index
    puts "$::eco_name: pass $pass (violations only), [drt::detailed_route_num_drvs] violations"
  }
  drt::step_end
}

# DETAILED ROUTE
# With wires in place the router keeps them and routes the nets that have none, but a default run
# still starts with a pass that works every net of each region: on run t that pass reached 44 GB at
# a third of the die. The router therefore runs step by step, routing the changed nets first. It can
# stop with DRT-1231 (a pin without an access point) on a net that the repair did not touch. That net
# then loses its wires too, and the router runs again.
# A round that changed no net has nothing to route.
set attempt 1
while {$rerouted > 0 && [catch {tee -variable route_messages [list route_changed_nets $end_iteration]} message]} {
  set nets [unreachable_nets $route_messages]
  if {![string match *DRT-1231* $message] || [llength $nets] == 0 || $attempt >= $eco_route_attempts} {
    fail "detailed route stopped with $message after $attempt attempts"
  }
  foreach net $nets {
    puts "$eco_name: [$net getName] loses its wires, its pin has no access point"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  incr attempt
}
set violations [expr {$rerouted > 0 ? [drt::detailed_route_num_drvs] : 0}]
puts "$eco_name: $violations routing violations"

if {[check_antennas -report_file $report_dir/${eco_name}_antennas.txt] > 0} {
  fail "antenna violations after the ECO route"
}

# FILL
filler_placement $fill_masters
check_placement -verbose
global_connect
check_supplies

# CHECKS
if {![design_is_routed -verbose]} {
  if {$end_iteration == 64} {
    fail "nets left unrouted"
  }
  puts "$eco_name: nets left unrouted after $end_iteration passes; the database is written for sign-off"
}
count_cells $eco_name
write_db $backend_dir/$eco_name.odb

# AFTER THE ROUTE
# Extraction follows write_db, so the written database keeps the router's patches.
extract_to $backend_dir/$eco_name.spef
read_corner_views
read_constraints_after_tree $flow_sdc
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $backend_dir/$eco_name.spef
}
report_corners $eco_name
report_limits $eco_name
set after [eco_figures]

# SUMMARY
set stream [open $report_dir/$eco_name.txt w]
puts $stream [format "%-26s %14s %14s %14s" "" "routed" "repaired" "ECO routed"]
foreach {name value} $before {
  puts $stream [format "%-26s %14s %14s %14s" $name $value [dict get $repaired $name] [dict get $after $name]]
}
puts $stream ""
puts $stream "The repaired column is timed on the extraction with the changed nets estimated from placement."
puts $stream $changes
puts $stream "$violations routing violations after the ECO route"
close $stream
