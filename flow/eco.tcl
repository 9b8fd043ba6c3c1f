source flow/backend.tcl

set routed_db $backend_dir/8_route.odb
set routed_spef $backend_dir/8_route.spef

# EXTRACTION
# extract_parasitics rewrites every wire in the database and drops the router's patches, so the routed
# database is extracted in a session of its own. The repair session reads the SPEF into a database with
# its wires intact.
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
  read_physical_views
  read_db $routed_db
  extract_to $routed_spef
  exit
}

read_physical_views
read_corner_views
read_db $routed_db
set_dont_use $synth_dont_use
read_constraints_after_tree $flow_sdc
set_wire_parasitics
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# INCREMENTAL ROUTE
# grt::have_routes also loads the global routes from the database's guides. Without that call the
# incremental route started empty, and setup repair stopped with RSZ-0074 (no route tree for a net).
# The incremental route must start before the repair, since its callbacks crashed in
# GlobalRouter::addDirtyNet otherwise.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {![grt::have_routes]} {
  fail "$routed_db holds no global routes"
}
remove_fillers
global_route -start_incremental

# EXTRACTED PARASITICS
# The placement estimate gives the resizer a parasitic source for the nets that it changes, and the
# extraction then replaces it on every routed net.
if {![file exists $routed_spef]} {
  fail "no $routed_spef from the extraction session"
}
estimate_parasitics -placement
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $routed_spef
}

# Sorted pin names of a net, ports included.
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# BEFORE REPAIR
report_corners 8_eco_route
report_limits 8_eco_route
set before [eco_figures]

set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set connections {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set connections [$net getName] [net_pins $net]
}

# CONFIGURATION CLOCK BALANCE
# The tree stage balances clk_cfg's root chain against clk_core on the clock wire estimate. On run w's
# route the extraction put clk_core's mean insertion 35 ps below that estimate, while the chain, whose
# buffers stand together at one spot, kept its delay: clk_cfg came 37.8 ps late at SS and 19.7 ps at
# FF. The chain is balanced again here on the extraction. Each buffer's delay is read from the clock's
# arrival at its pins, and LVT buffers are taken out or added at the chain's pin end, SLVT ones at its
# tree end, for the counts that bring both means closest at the worse corner, in halves of an LVT
# buffer, the bound of make check-clocks.

# The chain's buffers, from the pin onward.
proc cfg_chain {} {
  set block [ord::get_db_block]
  set chain {}
  set net [[$block findBTerm clk_cfg] getNet]
  while {$net ne "NULL"} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^clk_cfg_(delay|trim)_} [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
  return $chain
}

# clk_cfg's arrival at an instance's pin at a corner, in ps.
proc cfg_arrival {inst pin corner} {
  set sta_pin [sta::get_port_pin_error pin "[$inst getName]/$pin"]
  set times [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise 1]
  if {![dict exists $times clk_cfg $corner]} {
    fail "no clk_cfg arrival at [$inst getName]/$pin at $corner"
  }
  return [sta::time_sta_ui [dict get $times clk_cfg $corner]]
}

proc cfg_gaps {} {
  set gaps {}
  foreach corner [dict keys $::timing_corners] {
    dict set gaps $corner [expr {[mean_clock_arrival clk_core $corner] - [mean_clock_arrival clk_cfg $corner]}]
  }
  return $gaps
}

set cfg_gaps_before [cfg_gaps]
set chain [cfg_chain]
if {[llength $chain] == 0} {
  fail "clk_cfg has no root chain"
}
# Each buffer's delay runs from its input to the next one's, and to its own output for the last.
set steps {base {} trim {}}
set members {base {} trim {}}
for {set index 0} {$index < [llength $chain]} {incr index} {
  set inst [lindex $chain $index]
  set kind [expr {[string match clk_cfg_delay_* [$inst getName]] ? "base" : "trim"}]
  dict lappend members $kind $inst
  foreach corner [dict keys $timing_corners] {
    if {$index + 1 < [llength $chain]} {
      set end [cfg_arrival [lindex $chain [expr {$index + 1}]] A $corner]
    } else {
      set end [cfg_arrival $inst Y $corner]
    }
    dict lappend steps $kind $corner [expr {$end - [cfg_arrival $inst A $corner]}]
  }
}
set step {}
foreach kind {base trim} {
  set by_corner {}
  foreach {corner delay} [dict get $steps $kind] {
    dict lappend by_corner $corner $delay
  }
  dict for {corner delays} $by_corner {
    dict set step $kind $corner [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }
}
if {![dict exists $step base [lindex [dict keys $timing_corners] 0]]} {
  fail "clk_cfg's root chain has no $cfg_delay_buffer, whose delay is the balance bound"
}
set base_count [llength [dict get $members base]]
set trim_count [llength [dict get $members trim]]
foreach corner [dict keys $timing_corners] {
  puts [format "8_eco clk_cfg chain at %s: %d buffers of %.1f ps and %d of %s ps, %+.1f ps from clk_core's mean" \
    $corner $base_count [dict get $step base $corner] $trim_count \
    [expr {$trim_count ? [format %.1f [dict get $step trim $corner]] : "-"}] [expr {-[dict get $cfg_gaps_before $corner]}]]
}
set best {0 0}
set best_score ""
for {set base_delta [expr {-$base_count}]} {$base_delta <= $cfg_delay_limit - $base_count} {incr base_delta} {
  for {set trim_delta [expr {-$trim_count}]} {$trim_delta <= $cfg_delay_limit - $trim_count} {incr trim_delta} {
    if {$trim_count == 0 && $trim_delta != 0} continue
    set score 0.0
    foreach corner [dict keys $timing_corners] {
      set predicted [expr {[dict get $cfg_gaps_before $corner] - $base_delta * [dict get $step base $corner] \
        - ($trim_delta ? $trim_delta * [dict get $step trim $corner] : 0)}]
      set score [expr {max($score, 2 * abs($predicted) / [dict get $step base $corner])}]
    }
    set changes [expr {abs($base_delta) + abs($trim_delta)}]
    if {$best_score eq "" || $score < $best_score - 1e-6 ||
        (abs($score - $best_score) <= 1e-6 && $changes < abs([lindex $best 0]) + abs([lindex $best 1]))} {
      set best [list $base_delta $trim_delta]
      set best_score $score
    }
  }
}
lassign $best base_delta trim_delta
set cfg_removed {}
if {$base_delta < 0} {
  lappend cfg_removed {*}[lrange [dict get $members base] 0 [expr {-$base_delta - 1}]]
}
if {$trim_delta < 0} {
  lappend cfg_removed {*}[lrange [dict get $members trim] end-[expr {-$trim_delta - 1}] end]
}
if {[llength $cfg_removed] > 0} {
  # remove_buffers with no name strips every buffer, the clock trees too.
  remove_buffers {*}[lmap inst $cfg_removed {$inst getName}]
}
set cfg_serial 0
foreach {kind delta cell} [list base $base_delta $cfg_delay_buffer trim $trim_delta $cfg_trim_buffer] {
  for {set index 0} {$index < $delta} {incr index} {
    set chain [cfg_chain]
    if {$kind eq "base"} {
      set net [[$block findBTerm clk_cfg] getNet]
      set spot [lindex $chain 0]
      set prefix clk_cfg_delay_eco
    } else {
      set spot [lindex $chain end]
      set net [[$spot findITerm Y] getNet]
      set prefix clk_cfg_trim_eco
    }
    lassign [$spot getLocation] x y
    insert_buffer -net [$net getName] -buffer_cell $cell -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name $prefix$cfg_serial
    incr cfg_serial
  }
}
puts [format "8_eco clk_cfg chain: %+d %s, %+d %s, predicted within %.2f of half a %s at the worse corner" \
  $base_delta $cfg_delay_buffer $trim_delta $cfg_trim_buffer $best_score $cfg_delay_buffer]

# REPAIR
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set repaired [eco_figures]

# LEGALIZATION
# Cells that kept their master are locked, so only new and resized cells move. Cells with a threshold
# voltage swap stay free too, since locking them as well left hold buffers without a site (DPL-0036)
# on a small test block at 65% utilization.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Outline and pin shapes of a master, to tell a threshold voltage swap, which keeps every pin in
# place, from a change of size.
proc pin_shapes {name} {
  set master [[ord::get_db] findMaster $name]
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    lappend shapes [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}

# CHANGES
set added 0
set resized 0
set reshaped 0
set moved 0
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    incr added
    dict set changed_insts $name 1
    continue
  }
  lassign [dict get $cells $name] master x y orient
  set new_master [[$inst getMaster] getName]
  if {$master ne $new_master} {
    incr resized
    if {[pin_shapes $master] ne [pin_shapes $new_master]} {
      incr reshaped
      dict set changed_insts $name 1
    }
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
    dict set changed_insts $name 1
  }
}
set removed 0
foreach name [dict keys $cells] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}

# WIRES
# A net loses its wires when its pins changed, or when a cell on it was added, moved or resized to other
# pin shapes. The detailed router then routes it anew along the incremental global route.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $connections $name] || [dict get $connections $name] ne [net_pins $net]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_insts [[$iterm getInst] getName]]} {
        set touched 1
        break
      }
    }
  }
  if {!$touched} continue
  incr rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The guides of the changed nets may leave some overflow, since the rest of the die keeps its routes.
# The detailed router takes the guides as a preference and resolves it; on run w's route the
# incremental route stopped on it with GRT-0116.
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/8_eco_congestion.rpt
set changes [format "%d cells added, %d resized (%d to other pin shapes), %d removed, %d moved; %d nets routed again" \
  $added $resized $reshaped $removed $moved $rerouted]
puts "8_eco: $changes"

# HAND-OFF TO THE ROUTE SESSION
# The detailed route runs in a session of its own without the timing views and parasitics, which held
# 6 GB beside the router here.
set stream [open $report_dir/8_eco_repair.tcl w]
puts $stream [list set before $before]
puts $stream [list set repaired $repaired]
puts $stream [list set changes $changes]
close $stream
write_db $backend_dir/8_eco_repaired.odb

