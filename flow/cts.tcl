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
# bring its mean insertion delay to clk_core's, so paths between the two domains need little hold repair.
set cfg_port [$block findBTerm clk_cfg]
set port_box [$cfg_port getBBox]
set delay_location [list [expr {[$port_box xMin] / 1000.0}] [expr {$core_y + $core_height - 2.0}]]
set gap [expr {[mean_clock_arrival clk_core $balance_corner] - [mean_clock_arrival clk_cfg $balance_corner]}]
set step 0.0
set added 0
while {$gap > 0 && ($step == 0.0 || $gap > $step / 2) && $added < $cfg_delay_limit} {
  set count [expr {$step > 0 ? max(1, min($cfg_delay_limit - $added, int(round($gap / $step)))) : 1}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -net [[$cfg_port getNet] getName] -buffer_cell $cfg_delay_buffer \
      -location $delay_location -buffer_name clk_cfg_delay_$added
    incr added
  }
  estimate_parasitics -placement
  set remaining [expr {[mean_clock_arrival clk_core $balance_corner] - [mean_clock_arrival clk_cfg $balance_corner]}]
  set step [expr {max(1.0, ($gap - $remaining) / $count)}]
  set gap $remaining
}
puts [format "clk_cfg: %d delay buffers, %.1f ps from clk_core's mean insertion delay at %s" $added $gap $balance_corner]
if {$added >= $cfg_delay_limit} {
  fail "clk_cfg needs more than $cfg_delay_limit delay buffers"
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
