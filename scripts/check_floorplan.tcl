set settings_file [expr {[info exists ::env(FLOORPLAN_SETTINGS)] ? $::env(FLOORPLAN_SETTINGS) : "flow/settings.tcl"}]
source $settings_file
set database [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/5_place.odb"}]

# TARGETS
# From the specification: the outline, the pin edges, unrotated SRAMs, the layers and the M7 share.
set target_utilization 0.54
set target_aspect {1.2 1.4}
set allowed_orientations {R0 MY}
set reserved_share [expr {1.0 / 3}]
set pin_edges {
  s_axis_*   west
  m_axis_*   east
  s_axil_*   north
  clk_*      north
  rst_*      north
  scan_*     south
}
set stream [open signoff/uleq.limits.toml]
set limits [read $stream]
close $stream
if {![regexp {\ntop_layer\s*=\s*"M([0-9])"} $limits -> top_layer] || ![regexp {\ntop_supply_layer\s*=\s*"(M[0-9])"} $limits -> supply_layer]} {
  error "signoff/uleq.limits.toml gives no routing layers"
}

set failures {}
proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures $message
    puts "FAIL $message"
  }
}
proc layer_number {layer} {
  if {![regexp {^M([0-9]+)$} $layer -> number]} {
    return 99
  }
  return $number
}

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# SETTINGS AGAINST THE TARGETS
expect {$utilization_target == $target_utilization} "settings: utilization target $utilization_target, not $target_utilization"
expect {$bundle_tracks == $bundle_period_tracks * $reserved_share} "settings: $bundle_tracks of every $bundle_period_tracks M7 tracks reserved, not one third"
foreach {slot pattern row offset orientation} $sram_slots {
  expect {$orientation in $allowed_orientations} "settings: SRAM $slot is rotated ($orientation)"
}
foreach layer [list $pin_layer_west_east $pin_layer_north_south [lindex $signal_layers 1]] {
  expect {[layer_number $layer] <= $top_layer} "settings: layer $layer is above M$top_layer"
}

# OUTLINE AND UTILIZATION
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set aspect [expr {double([$core dx]) / [$core dy]}]
expect {$aspect >= [lindex $target_aspect 0] && $aspect <= [lindex $target_aspect 1]} "outline: core aspect [format %.2f $aspect], not about 1.3 with the long side west to east"
expect {abs([um [$core xMin]] - $core_x) < 0.001 && abs([um [$core dx]] - $core_width) < 0.001 && abs([um [$core dy]] - $core_height) < 0.001} "outline: core differs from the settings"
set used 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set used [expr {$used + [[$inst getMaster] getArea] / double($dbu * $dbu)}]
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set utilization [expr {$used / $core_area}]
puts [format "utilization %.1f%% of %.0f um2" [expr {100 * $utilization}] $core_area]
expect {$unplaced == 0} "placement: $unplaced instances unplaced"
expect {$utilization >= [lindex $utilization_range 0] && $utilization <= [lindex $utilization_range 1]} [format "utilization: %.1f%%, outside %s" [expr {100 * $utilization}] $utilization_range]

# SRAMS
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    dict set srams [$inst getName] $inst
  }
}
expect {[dict size $srams] == [llength $sram_slots] / 5} "SRAMs: [dict size $srams] instances for [expr {[llength $sram_slots] / 5}] slots"
set sram_boxes {}
foreach {slot pattern row offset orientation} $sram_slots {
  set names [lsearch -all -inline -glob [dict keys $srams] $pattern]
  if {[llength $names] != 1} {
    expect 0 "SRAM $slot: [llength $names] instances match $pattern"
    continue
  }
  set inst [dict get $srams [lindex $names 0]]
  set box [$inst getBBox]
  set actual [$inst getOrient]
  expect {$actual in $allowed_orientations} "SRAM $slot: orientation $actual is rotated"
  expect {$actual eq $orientation} "SRAM $slot: orientation $actual, not $orientation"
  expect {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "SRAM $slot: status [$inst getPlacementStatus] lets it move"
  expect {abs([um [$box xMin]] - $core_x - $offset) < 0.001} "SRAM $slot: x [um [$box xMin]], not [expr {$core_x + $offset}]"
  if {$row eq "north"} {
    expect {[$box yMax] == [$core yMax]} "SRAM $slot: not flush with the core's north edge"
  } else {
    expect {[$box yMin] == [$core yMin]} "SRAM $slot: not flush with the core's south edge"
  }
  lappend sram_boxes $slot $box $actual
}

# KEEP-OUTS
# Every pin edge faces a channel at least as wide as the single channel, under a soft blockage, and no
# row runs within the halo of an SRAM's side.
set blockages {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend blockages [$blockage getBBox]
  }
}
proc covered {x0 y0 x1 y1} {
  foreach box $::blockages {
    if {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1} {
      return 1
    }
  }
  return 0
}
set min_channel [expr {round($single_channel * $dbu)}]
foreach {slot box orientation} $sram_boxes {
  if {$orientation eq "R0"} {
    set x0 [expr {[$box xMin] - $min_channel}]
    set x1 [$box xMin]
  } else {
    set x0 [$box xMax]
    set x1 [expr {[$box xMax] + $min_channel}]
  }
  expect {$x0 >= [$core xMin] && $x1 <= [$core xMax]} "keep-outs: SRAM $slot faces the core edge with its pins"
  foreach {other other_box other_orientation} $sram_boxes {
    if {$other eq $slot} continue
    expect {!([$other_box xMin] < $x1 && $x0 < [$other_box xMax] && [$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax])} "keep-outs: SRAM $other sits in the pin channel of $slot"
  }
  expect {[covered $x0 [$box yMin] $x1 [$box yMax]]} "keep-outs: pin channel of SRAM $slot has no blockage"
}
set halo [expr {round([lindex $macro_row_halo 0] * $dbu)}]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach {slot box orientation} $sram_boxes {
    set overlap [expr {[$row_box xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$row_box xMax] && [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]}]
    expect {!$overlap} "keep-outs: row [$row getName] runs within the halo of SRAM $slot"
  }
}

# PINS
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        expect {[[$box getTechLayer] getName] eq $supply_layer} "pins: supply pin $name on [[$box getTechLayer] getName], not $supply_layer"
      }
    }
    continue
  }
  set edge ""
  foreach {pattern side} $pin_edges {
    if {[string match $pattern $name]} {
      set edge $side
      break
    }
  }
  expect {$edge ne ""} "pins: $name belongs to no edge"
  set bpins [$bterm getBPins]
  expect {[llength $bpins] > 0} "pins: $name is not placed"
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      expect {[layer_number $layer] <= $top_layer} "pins: $name on $layer, above M$top_layer"
      switch $edge {
        west  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
        east  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
        south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
        north { set on_edge [expr {[$box yMax] == [$die yMax] && [$box xMin] >= ([$core xMin] + [$core xMax]) / 2}] }
        default { set on_edge 0 }
      }
      expect {$on_edge} "pins: $name is not on its edge ($edge[expr {$edge eq "north" ? ", east half" : ""}])"
    }
  }
}

# ROUTING LAYERS
set max_layer [$block getMaxRoutingLayer]
expect {$max_layer == 0 || [layer_number [[$tech findRoutingLayer $max_layer] getName]] <= $top_layer} "layers: signal routing reaches above M$top_layer"

# M7 RESERVATION
set m7 [$tech findLayer M7]
set bundles {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend bundles [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  }
}
set bundles [lsort -integer -index 0 $bundles]
set track_pitch [$m7 getPitch]
set die_tracks [expr {[$die dx] / $track_pitch}]
set reserved 0
set pitches {}
set previous ""
foreach bundle $bundles {
  lassign $bundle x0 x1 y0 y1
  expect {$y0 <= [$die yMin] && $y1 >= [$die yMax]} "M7: bundle at [um $x0] um does not span the die's height"
  expect {($x1 - $x0) % $track_pitch == 0} "M7: bundle at [um $x0] um is not a whole number of tracks"
  incr reserved [expr {($x1 - $x0) / $track_pitch}]
  if {$previous ne ""} {
    lappend pitches [expr {$x0 - $previous}]
  }
  set previous $x0
}
set share [expr {$die_tracks > 0 ? double($reserved) / $die_tracks : 0}]
puts [format "M7: %d bundles, %d of %d tracks reserved (%.3f)" [llength $bundles] $reserved $die_tracks $share]
expect {[llength $bundles] > 1} "M7: fewer than two bundles reserved"
expect {abs($share - $reserved_share) < 0.005} [format "M7: %.3f of the tracks reserved, not one third" $share]
expect {[llength [lsort -unique $pitches]] <= 1} "M7: bundles are not at one pitch"
if {[llength $bundles] > 1} {
  set period [lindex $pitches 0]
  expect {[lindex $bundles 0 0] < $period && [$die xMax] - [lindex $bundles end 1] < $period} "M7: bundles do not spread across the whole width"
}
proc in_bundle {box} {
  foreach bundle $::bundles {
    lassign $bundle x0 x1
    if {[$box xMin] < $x1 && $x0 < [$box xMax]} {
      return 1
    }
  }
  return 0
}
set intrusions 0
foreach net [$block getNets] {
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
      if {$m7 in $layers && [in_bundle $box]} {
        incr intrusions
      }
    }
  }
}
expect {$intrusions == 0} "M7: $intrusions supply shapes or vias inside the reserved bundles"

# VERDICT
if {[llength $failures] > 0} {
  puts "floorplan check: [llength $failures] failures in $database"
  exit 1
}
puts "floorplan check: $database meets the floorplan targets"
