source flow/backend.tcl
source flow/settings_eco.tcl

set routed_db $backend_dir/$eco_source.odb
set routed_spef $backend_dir/$eco_source.spef

# EXTRACTION
# Round 1 only: later rounds read the SPEF that the round before extracted after its route.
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
report_corners ${eco_name}_route
report_limits ${eco_name}_route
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
  puts [format "$eco_name clk_cfg chain at %s: %d buffers of %.1f ps and %d of %s ps, %+.1f ps from clk_core's mean" \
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
      set prefix clk_cfg_delay_eco$eco_tag
    } else {
      set spot [lindex $chain end]
      set net [[$spot findITerm Y] getNet]
      set prefix clk_cfg_trim_eco$eco_tag
    }
    lassign [$spot getLocation] x y
    insert_buffer -net [$net getName] -buffer_cell $cell -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name $prefix$cfg_serial
    incr cfg_serial
  }
}
puts [format "$eco_name clk_cfg chain: %+d %s, %+d %s, predicted within %.2f of half a %s at the worse corner" \
  $base_delta $cfg_delay_buffer $trim_delta $cfg_trim_buffer $best_score $cfg_delay_buffer]

# CLOCK GATE SIZES
# Sign-off's clock slew check failed on run ac's final database at 147 register clock pins, each behind
# an ICGx2 copy driving 14 to 17 registers. Each copy whose registers see more than the bound at the
# balance corner on the extraction takes the next size up, twice at most. The capture clock delay below
# then works on the arrivals that the new sizes give.
proc gate_slew {gate} {
  set worst 0.0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set worst [expr {max($worst, [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max])}]
  }
  return $worst
}
set gates_sized 0
set gate_lines {}
foreach gate [$block getInsts] {
  if {![regexp {^ICGx([0-9]+)_ASAP7_75t_(L|SL)$} [[$gate getMaster] getName] -> size vt]} continue
  if {[[$gate findITerm GCLK] getNet] eq "NULL"} continue
  set slew_before [gate_slew $gate]
  if {$slew_before <= $gate_slew_bound} continue
  set from [[$gate getMaster] getName]
  for {set step 0} {$step < 2} {incr step} {
    set next [lsearch -exact $gate_sizes $size]
    if {$next < 0 || $next + 1 >= [llength $gate_sizes]} break
    set size [lindex $gate_sizes [expr {$next + 1}]]
    replace_cell [get_cells [$gate getName]] [lindex [get_lib_cells ICGx${size}_ASAP7_75t_$vt] 0]
    if {[gate_slew $gate] <= $gate_slew_bound} break
  }
  incr gates_sized
  lappend gate_lines [format "%s %s to %s: clock slew %.1f to %.1f ps" [$gate getName] $from \
    [[$gate getMaster] getName] $slew_before [gate_slew $gate]]
}
set stream [open $report_dir/${eco_name}_gates.txt w]
puts $stream [join $gate_lines "\n"]
close $stream
puts "$eco_name clock gate sizes: $gates_sized copies over $gate_slew_bound ps of clock slew at their registers sized up"

# CAPTURE CLOCK DELAY
# On run ac's final extraction the ten worst setup paths ran from a register that its leaf's delay
# buffer clocked late to a register behind an early clock gate copy, while setup repair had nothing left
# to size on them. Here the leaf of each failing endpoint, worst first, takes a buffer in front of its
# driver, the clock gate copy or the leaf buffer, or in front of its registers where the leaf also
# drives other clock cells. The buffer stays only where, with it timed on the extraction, the registers
# that it delays keep the launch margin on every path that they launch, hold at their inputs stays
# above the hold floor at every corner, for the hold repair below to clear, and their clock comes no
# later than the late bound after the clock's mean at the balance corner; otherwise it is taken out
# again.
proc leaf_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Worst setup slack of the paths that the registers launch, worst hold slack at their data inputs and
# their mean clock arrival at the balance corner, in ps.
proc leaf_margins {registers} {
  set launch 1e30
  set hold 1e30
  set arrival 0.0
  foreach clock_pin $registers {
    set inst [$clock_pin getInst]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
      if {[$iterm isOutputSignal]} {
        set launch [expr {min($launch, [get_property [pin_of $iterm] slack_max])}]
      } elseif {$iterm ne $clock_pin} {
        set hold [expr {min($hold, [get_property [pin_of $iterm] slack_min])}]
      }
    }
    set arrival [expr {$arrival + [get_property [pin_of $clock_pin] arrival_max_rise]}]
  }
  return [list $launch $hold [expr {$arrival / max(1, [llength $registers])}]]
}

set skew_leaves {}
foreach end [find_timing_paths -path_delay max -scenes $balance_corner -group_path_count $skew_endpoints \
    -endpoint_path_count 1 -slack_max 0.0] {
  set clock [get_property $end endpoint_clock]
  if {$clock eq "" || [get_property $clock name] ne "clk_core"} continue
  set pin [get_property $end endpoint]
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL" || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set driver [leaf_driver [[$inst findITerm CLK] getNet]]
  if {$driver eq "" || [dict exists $skew_leaves [[$driver getInst] getName]]} continue
  dict set skew_leaves [[$driver getInst] getName] [get_property $end slack]
}
# Registers on port paths, traced from every data port through logic as the tree stage does. Sign-off
# bounds their clock to a window around the mean, so their leaves are left as they are.
set skew_port_registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {clk_core clk_cfg rst_core_n rst_cfg_n scan_en scan_mode} || [$bterm getNet] eq "NULL"} continue
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set seen {}
  set pending [list [$bterm getNet]]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {$input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || [string match ICG* $master_name]} continue
      if {[regexp {^(SDF|DFF|DHL|DLL)} $master_name]} {
        dict set skew_port_registers [$inst getName] 1
        continue
      }
      foreach other [$inst getITerms] {
        if {[$other getSigType] ne "SIGNAL" || [$other getNet] eq "NULL"} continue
        if {$input ? [$other isOutputSignal] : [$other isInputSignal]} {
          lappend pending [$other getNet]
        }
      }
    }
  }
}

# The clock's mean on the same late arrivals that leaf_margins reads.
set skew_mean_total 0.0
set skew_mean_count 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set pin [get_pins [$inst getName]/CLK]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1 || [get_property [lindex $clocks 0] name] ne "clk_core"} continue
  set skew_mean_total [expr {$skew_mean_total + [get_property $pin arrival_max_rise]}]
  incr skew_mean_count
}
set skew_mean [expr {$skew_mean_total / max(1, $skew_mean_count)}]
set skew_serial 0
set skew_kept 0
set skew_tried 0
set skew_lines {}
dict for {name slack} $skew_leaves {
  if {$skew_tried >= $skew_leaf_limit} break
  set driver [$block findInst $name]
  set master [[$driver getMaster] getName]
  if {![regexp {^(ICG|BUF)} $master]} continue
  set output [[$driver findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
  set registers {}
  set others 0
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    } else {
      incr others
    }
  }
  if {[llength $registers] == 0} continue
  set on_ports 0
  foreach iterm $registers {
    if {[dict exists $skew_port_registers [[$iterm getInst] getName]]} {
      set on_ports 1
    }
  }
  if {$on_ports} continue
  incr skew_tried
  lassign [leaf_margins $registers] launch_before hold_before arrival_before
  if {$others == 0} {
    set load_iterms [list [$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]]
  } else {
    set load_iterms $registers
  }
  lassign [$driver getLocation] x y
  insert_buffer -buffer_cell $skew_buffer -load_pins [lmap iterm $load_iterms {pin_of $iterm}] \
    -buffer_name skew_delay_$eco_tag$skew_serial \
    -location [list [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
  incr skew_serial
  # The new buffer is found as the driver of its loads, since remove_buffers without a name would take
  # out every buffer of the design.
  set buffer [leaf_driver [[lindex $load_iterms 0] getNet]]
  if {$buffer eq "" || [[[$buffer getInst] getMaster] getName] ne $skew_buffer} {
    fail "no $skew_buffer in front of $name after insert_buffer"
  }
  set buffer_name [[$buffer getInst] getName]
  lassign [leaf_margins $registers] launch hold arrival
  set late [expr {$arrival - $skew_mean}]
  set keep [expr {$launch >= $skew_launch_margin && $hold >= $skew_hold_floor && $late <= $skew_late_bound}]
  lappend skew_lines [format "%s %s: endpoint %.1f ps, launch %.1f to %.1f, hold %.1f to %.1f, clock %+.1f ps from the mean, %s" \
    $name $master $slack $launch_before $launch $hold_before $hold $late [expr {$keep ? "kept" : "taken out"}]]
  puts "$eco_name capture clock delay: [lindex $skew_lines end]"
  if {$keep} {
    incr skew_kept
  } else {
    remove_buffers $buffer_name
  }
}
set stream [open $report_dir/${eco_name}_skew.txt w]
puts $stream [join $skew_lines "\n"]
close $stream
puts "$eco_name capture clock delay: [dict size $skew_leaves] leaves of failing endpoints, $skew_tried tried, $skew_kept kept"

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
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/${eco_name}_congestion.rpt
set changes [format "%d cells added, %d resized (%d to other pin shapes), %d removed, %d moved; %d nets routed again" \
  $added $resized $reshaped $removed $moved $rerouted]
puts "$eco_name: $changes"

# HAND-OFF TO THE ROUTE SESSION
# The detailed route runs in a session of its own without the timing views and parasitics, which held
# 6 GB beside the router here.
set stream [open $report_dir/${eco_name}_repair.tcl w]
puts $stream [list set before $before]
puts $stream [list set repaired $repaired]
puts $stream [list set changes $changes]
puts $stream [list set rerouted $rerouted]
close $stream
write_db $backend_dir/${eco_name}_repaired.odb

