source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/5_place.odb"}]

# TARGETS
# One third of the M7 tracks, in one bundle centred in every period, stays free of the block's wires.
set reserved_share [expr {1.0 / 3}]
set listed 20

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set m7 [$tech findLayer M7]
proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

set failures 0
proc finding {message} {
  incr ::failures
  puts "FAIL $message"
}

# BUNDLES
# The reserved tracks come from the settings, and the database must hold them as obstructions.
set bundles {}
for {set bundle 0} {$bundle < $bundle_count} {incr bundle} {
  set first_track [expr {$bundle * $bundle_period_tracks + ($bundle_period_tracks - $bundle_tracks) / 2}]
  set x0 [expr {round(($m7_offset + ($first_track - 0.5) * $m7_pitch) * $dbu)}]
  set x1 [expr {$x0 + round($bundle_tracks * $m7_pitch * $dbu)}]
  lappend bundles [list $x0 $x1]
}
set obstructions {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend obstructions [list [$box xMin] [$box xMax]]
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
      finding "M7 obstruction at x [um [$box xMin]] um does not span the die's height"
    }
  }
}
set obstructions [lsort -integer -index 0 $obstructions]
if {$obstructions ne $bundles} {
  finding "M7 obstructions in the database ([llength $obstructions]) differ from the settings' $bundle_count bundles"
}

# TRACK SHARE
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL"} {
  error "$database has no M7 track grid"
}
set tracks [$grid getGridX]
set reserved 0
set index 0
foreach bundle $bundles {
  lassign $bundle x0 x1
  set inside 0
  foreach x $tracks {
    if {$x > $x0 && $x < $x1} {
      incr inside
    }
  }
  if {$inside != $bundle_tracks} {
    finding "bundle $index holds $inside M7 tracks, not $bundle_tracks"
  }
  incr reserved $inside
  incr index
}
set share [expr {double($reserved) / [llength $tracks]}]
set gaps [lsort -unique [lmap previous [lrange $bundles 0 end-1] next [lrange $bundles 1 end] {expr {[lindex $next 0] - [lindex $previous 0]}}]]
set period [expr {round($bundle_period * $dbu)}]
puts [format "M7: %d bundles, %d of %d tracks reserved (%.3f), bundle pitch %s um" $bundle_count $reserved \
  [llength $tracks] $share [join [lmap gap $gaps {um $gap}] ", "]]
if {abs($share - $reserved_share) > 0.005} {
  finding [format "%.3f of the M7 tracks are reserved, not one third" $share]
}
if {$gaps ne [list $period] || [lindex $bundles 0 0] - [$die xMin] >= $period || [$die xMax] - [lindex $bundles end 1] >= $period} {
  finding "the bundles are not spread at one period of [um $period] um across the die"
}

# SHAPES ON M7
# Returns the bundle that a shape on M7 overlaps, or -1.
proc bundle_of {x0 x1} {
  set index 0
  foreach bundle $::bundles {
    if {$x0 < [lindex $bundle 1] && [lindex $bundle 0] < $x1} {
      return $index
    }
    incr index
  }
  return -1
}

# Returns the x extent of a wire shape's metal on M7, or nothing where it has none there.
proc m7_span {shape} {
  if {![$shape isVia]} {
    if {[$shape getTechLayer] ne $::m7} {
      return {}
    }
    return [list [$shape xMin] [$shape xMax]]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  lassign [$shape getViaXY] x y
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $::m7} {
      return [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
    }
  }
  return {}
}

set intrusions {}
set routed_nets 0
set m7_shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set kind [expr {[$net getSigType] in {POWER GROUND} ? "supply" : "signal"}]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set span [m7_span $shape]
        if {$span eq ""} continue
        incr m7_shapes
        set bundle [bundle_of {*}$span]
        if {$bundle >= 0} {
          lappend intrusions [list $kind [$net getName] [expr {[$shape isVia] ? "via" : "wire"}] $bundle \
            [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$box getTechLayer]]
      }
      if {$m7 ni $layers} continue
      incr m7_shapes
      set bundle [bundle_of [$box xMin] [$box xMax]]
      if {$bundle >= 0} {
        lappend intrusions [list $kind [$net getName] "special [expr {[$box isVia] ? "via" : "wire"}]" $bundle \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
puts "M7: $routed_nets nets with wires, $m7_shapes shapes on M7, [llength $intrusions] inside a bundle"
foreach intrusion [lrange $intrusions 0 [expr {$listed - 1}]] {
  lassign $intrusion kind name shape bundle x0 y0 x1 y1
  finding "$kind net $name has a $shape on M7 in bundle $bundle, x [um $x0] to [um $x1] um, y [um $y0] to [um $y1] um"
}
if {[llength $intrusions] > $listed} {
  puts "FAIL ... and [expr {[llength $intrusions] - $listed}] more shapes inside the bundles"
  incr failures [expr {[llength $intrusions] - $listed}]
}

# VERDICT
if {$failures > 0} {
  puts "M7 route check: FAIL, $failures findings in $database"
  exit 1
}
puts "M7 route check: PASS, $database"
