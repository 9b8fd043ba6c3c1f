source flow/backend.tcl

set placed_db $build_dir/5_place.odb
if {[info exists ::env(PLACED_DB)]} {
  set placed_db $::env(PLACED_DB)
}

read_physical_views
read_corner_views
read_db $placed_db
set_dont_use $synth_dont_use
read_constraints $flow_sdc
set_wire_parasitics
set block [ord::get_db_block]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the flops. Their
# clock pins leave the net here and join the register tree's nearest leaf once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set clock_pin [$inst findITerm clk]
  dict set srams $inst [[$clock_pin getNet] getName]
  $clock_pin disconnect
}

# CLOCK TREES
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -balance_levels -repair_clock_nets
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Returns {net x y} for every flop clock pin reached from a net through buffers alone, so gated
# branches are left out.
proc register_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set box [$inst getBBox]
        lappend leaves [list $net [$box xMin] [$box yMin]]
      }
    }
  }
  return $leaves
}

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own, fed from the net above the register leaf nearest to it, so it
# stands level with the leaf buffers. Hung on the leaf itself, its 25 fF of pin and the wire to it slowed
# the leaf's flops and clocked the SRAM up to 150 ps after them.
set leaves {}
set feeds {}
dict for {sram root} $srams {
  if {![dict exists $leaves $root]} {
    dict set leaves $root [register_leaves [$block findNet $root]]
  }
  set pin_box [[$sram findITerm clk] getBBox]
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $root] {
    lassign $leaf net x y
    set distance [expr {abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no register leaf of $root for [$sram getName]"
  }
  set driver ""
  foreach iterm [$best getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    fail "register leaf [$best getName] has no buffer"
  }
  set parent [[$driver findITerm A] getNet]
  [$sram findITerm clk] connect $parent
  dict set feeds $sram [list [expr {[$pin_box xMin] / 1000.0}] [expr {[$pin_box yMin] / 1000.0}]]
  puts [format "%s clock from %s, beside the leaf %s of a flop %.1f um away" [$sram getName] [$parent getName] \
    [$best getName] [expr {$best_distance / 1000.0}]]
}
estimate_parasitics -placement
set index 0
dict for {sram feed} $feeds {
  lassign $feed x y
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$sram getName]/clk] -location [list $x $y] \
    -buffer_name sram_clock_$index
  incr index
}
estimate_parasitics -placement

# CONFIGURATION CLOCK LATENCY
# clk_cfg has a quarter of clk_core's flops and a shorter tree. Buffers between its pin and its tree
# bring its mean insertion delay to clk_core's at both corners, so paths between the two domains need
# little hold repair. Part of clk_core's extra delay is wire, which is no faster at FF, and an LVT
# chain balanced at SS alone left clk_cfg 10.5 ps early at FF. The chain therefore mixes LVT buffers
# with SLVT ones, which lose less of their delay from SS to FF, and the two counts are solved from
# each buffer's measured delay at both corners.
set cfg_port [$block findBTerm clk_cfg]
set port_box [$cfg_port getBBox]
set delay_location [list [expr {[$port_box xMin] / 1000.0}] [expr {$core_y + $core_height - 2.0}]]
set delay_serial 0

# Rebuilds the chain, SLVT buffers next to the tree and LVT ones next to the pin, and returns clk_core's
# mean insertion delay less clk_cfg's at each corner. Each kind then has the same neighbours as in its
# probe, so the counts predicted from the probes hold to a picosecond. With the SLVT buffers next to the
# pin the same counts came out 5 ps later at SS.
proc build_cfg_chain {base_count trim_count} {
  set block [ord::get_db_block]
  set chain {}
  foreach inst [$block getInsts] {
    if {[regexp {^clk_cfg_(delay|trim)_} [$inst getName]]} {
      lappend chain [$inst getName]
    }
  }
  if {[llength $chain] > 0} {
    remove_buffers {*}$chain
  }
  set port [$block findBTerm clk_cfg]
  foreach {cell count prefix} [list $::cfg_trim_buffer $trim_count clk_cfg_trim_ $::cfg_delay_buffer $base_count clk_cfg_delay_] {
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -net [[$port getNet] getName] -buffer_cell $cell -location $::delay_location \
        -buffer_name $prefix$::delay_serial
      incr ::delay_serial
    }
  }
  estimate_parasitics -placement
  set gaps {}
  foreach corner [dict keys $::timing_corners] {
    dict set gaps $corner [expr {[mean_clock_arrival clk_core $corner] - [mean_clock_arrival clk_cfg $corner]}]
  }
  return $gaps
}

# DELAY OF EACH BUFFER
set bare [build_cfg_chain 0 0]
set base_probe [build_cfg_chain $cfg_delay_probe 0]
set trim_probe [build_cfg_chain 0 $cfg_delay_probe]
set base_step {}
set trim_step {}
foreach corner [dict keys $timing_corners] {
  dict set base_step $corner [expr {([dict get $bare $corner] - [dict get $base_probe $corner]) / $cfg_delay_probe}]
  dict set trim_step $corner [expr {([dict get $bare $corner] - [dict get $trim_probe $corner]) / $cfg_delay_probe}]
  puts [format "clk_cfg delay at %s: %.1f ps a %s, %.1f ps a %s" $corner [dict get $base_step $corner] \
    $cfg_delay_buffer [dict get $trim_step $corner] $cfg_trim_buffer]
}

# BALANCE BOTH CORNERS
# Each round predicts every pair of counts from the last chain built and builds the one whose worse
# corner is the smallest fraction of half an LVT buffer, the bound of make check-clocks.
set built [list 0 $cfg_delay_probe]
set gaps $trim_probe
for {set round 0} {$round < $cfg_balance_rounds} {incr round} {
  set best ""
  set best_score 0.0
  for {set base 1} {$base <= $cfg_delay_limit} {incr base} {
    for {set trim 0} {$trim <= $cfg_delay_limit} {incr trim} {
      set score 0.0
      foreach corner [dict keys $timing_corners] {
        set predicted [expr {[dict get $gaps $corner] - ($base - [lindex $built 0]) * [dict get $base_step $corner] \
          - ($trim - [lindex $built 1]) * [dict get $trim_step $corner]}]
        set score [expr {max($score, 2 * abs($predicted) / [dict get $base_step $corner])}]
      }
      if {$best eq "" || $score < $best_score} {
        set best [list $base $trim]
        set best_score $score
      }
    }
  }
  if {$best eq $built} break
  set gaps [build_cfg_chain {*}$best]
  set built $best
}
lassign $built base_count trim_count
foreach corner [dict keys $timing_corners] {
  puts [format "clk_cfg: %d %s and %d %s, %+.1f ps from clk_core's mean insertion delay at %s" $base_count \
    $cfg_delay_buffer $trim_count $cfg_trim_buffer [expr {-[dict get $gaps $corner]}] $corner]
}
if {$base_count >= $cfg_delay_limit || $trim_count >= $cfg_delay_limit} {
  fail "clk_cfg needs more than $cfg_delay_limit delay buffers of one kind"
}

# CONSTRAINTS AFTER THE TREE
read_constraints_after_tree $flow_sdc
estimate_parasitics -placement
report_clocks 6_cts_tree
report_corners 6_cts_tree

# REPAIR
# Setup first, then hold at both corners, each corner against its own libraries.
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_tns_percent
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
global_connect
check_supplies
estimate_parasitics -placement
report_clocks 6_cts
report_corners 6_cts
report_limits 6_cts
count_cells 6_cts
report_cts -out_file $report_dir/6_cts_tree.txt

write_db $backend_dir/6_cts.odb
