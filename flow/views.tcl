source flow/backend.tcl

set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir
read_physical_views

# ABSTRACT
# The M7 bundles are obstructions in the block only for its own router. They are taken out in this
# session, so the abstract leaves them free, and no M7 obstruction in it may reach into a bundle.
if {$view eq "abstract"} {
  read_db $backend_dir/9_final.odb
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set bundles {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
      lappend bundles [list [expr {[$box xMin] / 1000.0}] [expr {[$box xMax] / 1000.0}]]
      odb::dbObstruction_destroy $obstruction
    }
  }
  if {[llength $bundles] != $bundle_count} {
    fail "[llength $bundles] M7 bundles in the database, not $bundle_count"
  }
  write_abstract_lef $views_dir/$design.lef

  set stream [open $views_dir/$design.lef r]
  set intrusions {}
  set layer ""
  set in_obstructions 0
  set m7_rectangles 0
  foreach line [split [read $stream] "\n"] {
    set words [string trim $line]
    if {[regexp {^OBS} $words]} {
      set in_obstructions 1
    } elseif {[regexp {^END\M} $words]} {
      set in_obstructions 0
    } elseif {[regexp {^LAYER\s+(\S+)} $words -> layer]} {
    } elseif {$in_obstructions && $layer eq "M7" && [regexp {^RECT\s+(\S+)\s+\S+\s+(\S+)} $words -> x0 x1]} {
      incr m7_rectangles
      foreach bundle $bundles {
        lassign $bundle left right
        if {$x0 < $right && $x1 > $left} {
          lappend intrusions "M7 obstruction from $x0 to $x1 um reaches into the bundle from $left to $right um"
        }
      }
    }
  }
  close $stream
  set report [open $report_dir/views_abstract_m7.txt w]
  foreach intrusion $intrusions {
    puts $report $intrusion
  }
  close $report
  # A route cut short by ROUTE_ITERATIONS may leave signal wires in the bundles (run l's one pass left
  # 279 shapes there, found by make check-m7-routes). The abstract is then written with its intrusions
  # listed, so that the run goes on to sign-off, where check-m7-routes fails on them; after a full route
  # an intrusion stops the stage.
  if {[llength $intrusions] > 0} {
    set iterations [string trim [read [open $backend_dir/route_iterations.txt r]]]
    if {$iterations eq "ROUTE_ITERATIONS=64"} {
      fail "abstract: [lindex $intrusions 0], and [expr {[llength $intrusions] - 1}] more"
    }
    puts "abstract: [llength $intrusions] M7 obstructions reach into the bundles after a route cut short\
      ($iterations), listed in $report_dir/views_abstract_m7.txt"
  }
  puts "abstract: $m7_rectangles M7 obstructions, [llength $bundles] bundles left free"
}

# TIMING MODEL
# One corner a session, so each model gets its own corner's clock-to-output. The clock ports get no
# driving cell here, because write_timing_model would count its delay into every arc.
if {$view eq "liberty"} {
  set corner $::env(VIEW_CORNER)
  source $platform_dir/liberty_suppressions.tcl
  foreach vt [list $vt_base $vt_fast] {
    foreach file [cell_libraries [dict get $timing_corners $corner] $vt] {
      read_liberty $file
    }
  }
  read_liberty [macro_library]
  read_db $backend_dir/9_final.odb

  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {
    set ports {}
    foreach port [sta::get_ports_error ports [lindex $args end]] {
      if {[get_full_name $port] ni {clk_core clk_cfg}} {
        lappend ports $port
      }
    }
    if {[llength $ports] > 0} {
      sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
  }
  read_constraints_after_tree constraints/uleq_func.sdc
  read_spef $backend_dir/9_final.spef
  write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
}

# CONSTRAINTS
if {$view eq "sdc"} {
  set mode $::env(VIEW_MODE)
  source $platform_dir/liberty_suppressions.tcl
  foreach vt [list $vt_base $vt_fast] {
    foreach file [cell_libraries SS $vt] {
      read_liberty $file
    }
  }
  read_liberty [macro_library]
  read_db $backend_dir/9_final.odb
  read_constraints_after_tree constraints/uleq_$mode.sdc
  write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
}
