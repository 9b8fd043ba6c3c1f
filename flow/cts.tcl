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
set_wire_rc -clock -layers $clock_wire_layers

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

# CLOCK GATES AMONG THEIR REGISTERS
# A clock gate is copied until each copy drives one compact group of its registers, and each copy
# stands at its group's centroid. The gates then sit at the leaves of one tree with the free-running
# registers, and a path between a gated and a free register shares the trunk down to its last
# buffers. Built as the tree builder's macros, the gates had a tree of their own beside the register
# tree, so that such paths shared the root alone (7.6 ps of reconvergence credit on run o's worst).

# Splits {iterm x y} items across their wider side, in proportion to the parts that each side needs,
# until every part is small enough.
proc gate_groups {items} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set limit [expr {$::gate_group_diameter * [[ord::get_db_block] getDbUnitsPerMicron]}]
  if {[llength $items] <= $::gate_group_size && $width + $height <= $limit} {
    return [list $items]
  }
  set count [llength $items]
  set parts [expr {max(2, ($count + $::gate_group_size - 1) / $::gate_group_size)}]
  set split [expr {round($count * ($parts / 2) / double($parts))}]
  set items [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  return [concat [gate_groups [lrange $items 0 [expr {$split - 1}]]] [gate_groups [lrange $items $split end]]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gate_master [[ord::get_db] findMaster $gate_group_master]
set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set items {}
  foreach iterm [$output getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend items [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $items] == 0} continue
  $gate swapMaster $gate_master
  set index 0
  foreach group [gate_groups $items] {
    if {$index == 0} {
      set copy $gate
      set net $output
    } else {
      set copy [odb::dbInst_create $block $gate_master "[$gate getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_copy$index"]
      [$copy findITerm GCLK] connect $net
      foreach item $group {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr copies
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
    $copy setLocation [expr {$x - [$gate_master getWidth] / 2}] [expr {$y - [$gate_master getHeight] / 2}]
    $copy setPlacementStatus PLACED
    incr index
  }
}
detailed_placement
puts "clock gates: [llength $gates] gates, $copies copies added"

# CLOCK TREES
# The gates are sinks like the registers, without the insertion delay that would make them macros,
# and only the clock roots get a tree, so that each copy drives its registers directly.
repair_clock_inverters
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_enable \
  -no_insertion_delay -clk_nets {clk_core clk_cfg} \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets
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
# Each SRAM gets a buffer of its own on the register leaf nearest to it, so that it is clocked level
# with the registers behind the clock gates. Hung on the leaf without a buffer, its 25 fF of pin and
# the wire to it slowed the leaf's flops and clocked the SRAM up to 150 ps after them.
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
  [$sram findITerm clk] connect $best
  dict set feeds $sram [list [expr {[$pin_box xMin] / 1000.0}] [expr {[$pin_box yMin] / 1000.0}]]
  puts [format "%s clock from the leaf %s of a flop %.1f um away" [$sram getName] [$best getName] \
    [expr {$best_distance / 1000.0}]]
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

# SCAN CHAINS
# A chain's ends lie anywhere in the tree now, so the hops from scan_in and to scan_out cross the die
# and are buffered.
source flow/scan_restitch.tcl
estimate_parasitics -placement
repair_design -slew_margin $design_slew_margin

# PORT REGISTERS
# Sign-off holds the registers on port paths to a window around their clock's mean arrival. They are
# found from every data port through logic alone, scan ports included, since the chains' first and
# last flops time against scan_in and scan_out.
set port_registers {}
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
        dict set port_registers [$inst getName] 1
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
puts "port registers: [dict size $port_registers] on port paths"

# Returns {clock {leaf net {time ...}}} at a corner, in ps, and each clock's mean in ::clock_means.
proc leaf_arrivals {corner} {
  set leaves {}
  set ::clock_means {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set total 0.0
    dict for {pin times} $pins {
      set time [sta::time_sta_ui [dict get $times $corner]]
      set total [expr {$total + $time}]
      set net [[[sta::sta_to_db_inst [$pin instance]] findITerm CLK] getNet]
      dict lappend leaves $clock [$net getName] $time
    }
    dict set ::clock_means $clock [expr {$total / [dict size $pins]}]
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A net whose loads are all register clock pins, apart from the builder's dummy loads.
proc register_leaf {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master_name]} continue
    if {[regexp {^(BUF|INV)} $master_name] && [[$inst findITerm Y] getNet] eq "NULL"} continue
    return 0
  }
  return 1
}

proc clock_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  return $input
}

# LEAF BALANCE
# Registers behind a clock gate are clocked one gate's delay, 40 to 60 ps at SS, after the free-running
# ones on the same leaf. A leaf whose registers' mean lies more than the window ahead of its clock's
# mean gets a delay buffer in front of its driver, a round at a time. Leaves with port registers keep
# half the window, since sign-off bounds those registers alone. Where the net also drives buffers or
# clock gates, the buffer drives its registers alone: delayed as a whole, such a net made the branches
# below it late.
# A leaf of registers alone that lies more than the late window behind the mean gets a faster driver,
# first the SLVT twin and then the next size up. Left as built, late leaves held clk_core at +31 ps
# from its mean in run w, and the worst setup paths launched there.
proc faster_master {name} {
  if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base]} {
    return ${base}_ASAP7_75t_SL
  }
  if {![regexp {^(ICG|BUF)x([0-9]+f?)_ASAP7_75t_SL$} $name -> kind size]} {
    return ""
  }
  set sizes [dict get $::leaf_driver_sizes $kind]
  set next [lsearch -exact $sizes $size]
  if {$next < 0 || $next + 1 >= [llength $sizes]} {
    return ""
  }
  return ${kind}x[lindex $sizes [expr {$next + 1}]]_ASAP7_75t_SL
}

# Worst setup slack, in ps at the balance corner, of the paths that the registers of these clock pins
# launch.
proc launch_slack {clock_pins} {
  set worst 1e30
  foreach iterm $clock_pins {
    set inst [$iterm getInst]
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set slack [get_property [get_pins [$inst getName]/[[$output getMTerm] getName]] slack_max]
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

set leaf_serial 0
set dbu [$block getDbUnitsPerMicron]
for {set round 0} {$round < $leaf_rounds} {incr round} {
  set leaves [leaf_arrivals $balance_corner]
  set held 0
  set early {}
  set late {}
  set spans {}
  dict for {clock nets} $leaves {
    set mean [dict get $clock_means $clock]
    set earliest 0.0
    set latest 0.0
    dict for {name times} $nets {
      set net [$block findNet $name]
      set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
      set earliest [expr {min($earliest, $offset)}]
      set latest [expr {max($latest, $offset)}]
      set window $leaf_window
      foreach iterm [$net getITerms] {
        if {[dict exists $port_registers [[$iterm getInst] getName]]} {
          set window [expr {$leaf_window / 2}]
          break
        }
      }
      set driver [net_driver $net]
      if {$driver eq ""} continue
      if {$offset > $leaf_late_window && [register_leaf $net]} {
        set faster [faster_master [[[$driver getInst] getMaster] getName]]
        if {$faster ne ""} {
          lappend late [list [$driver getInst] $faster]
        }
        continue
      }
      if {$offset >= -$window} continue
      set registers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
          lappend registers $iterm
        }
      }
      if {$leaf_guard_slack ne "" && $offset >= -$leaf_guard_window && $window == $leaf_window &&
          [launch_slack $registers] < $leaf_guard_slack} {
        incr held
        continue
      }
      if {[register_leaf $net]} {
        lappend early [list [clock_input [$driver getInst]]]
      } else {
        lappend early $registers
      }
    }
    lappend spans [format "%s %+.1f to %+.1f ps" $clock $earliest $latest]
  }
  puts "leaf balance $round at $balance_corner: [join $spans {, }] from the mean, [llength $early] leaves delayed, [llength $late] sped up, $held held for setup"
  if {[llength $early] == 0 && [llength $late] == 0} break
  foreach change $late {
    lassign $change inst master
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $master] 0]
  }
  # Without a new estimate after the swaps, insert_buffer stopped with EST-0104.
  estimate_parasitics -placement
  foreach loads $early {
    lassign [[[lindex $loads 0] getInst] getLocation] x y
    set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    insert_buffer -buffer_cell $leaf_delay_buffer -load_pins $pins \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name leaf_delay_$leaf_serial
    incr leaf_serial
  }
  estimate_parasitics -placement
}

# PORT REGISTERS ON NEARBY LEAVES
# Late leaves that also drive buffers or gates are left as built. A port register clocked more than
# half the window from its clock's mean moves to the leaf of the same clock gate, or of the free tree,
# whose registers lie nearest the mean, among the leaves whose buffer stands within reach of it.
proc clock_domain {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [regsub {_copy[0-9]+$} [$inst getName] ""]
    }
    set net [[clock_input $inst] getNet]
  }
}

set leaves [leaf_arrivals $balance_corner]
set moved 0
dict for {clock nets} $leaves {
  set mean [dict get $clock_means $clock]
  set candidates {}
  dict for {name times} $nets {
    set net [$block findNet $name]
    set driver [net_driver $net]
    if {$driver eq "" || ![register_leaf $net]} continue
    set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
    dict lappend candidates [clock_domain $net] [list $net $offset {*}[[$driver getInst] getLocation]]
  }
  dict for {name times} $nets {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![dict exists $port_registers [$inst getName]]} continue
      set offset [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $mean}]
      if {abs($offset) <= $leaf_window / 2} continue
      set domain [clock_domain $net]
      if {![dict exists $candidates $domain]} continue
      lassign [$inst getLocation] x y
      set best ""
      set best_offset $offset
      foreach candidate [dict get $candidates $domain] {
        lassign $candidate other other_offset other_x other_y
        set distance [expr {(abs($other_x - $x) + abs($other_y - $y)) / double($dbu)}]
        if {$distance <= $port_leaf_reach && abs($other_offset) < abs($best_offset)} {
          set best $other
          set best_offset $other_offset
        }
      }
      if {$best eq ""} continue
      $iterm disconnect
      $iterm connect $best
      incr moved
    }
  }
}
estimate_parasitics -placement
puts "port registers: $moved moved to leaves nearer their clock's mean"

# The tree's buffers are legalized before clk_cfg's chain is balanced against it.
detailed_placement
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

# PORT REGISTER SPREAD
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
foreach corner [dict keys $timing_corners] {
  dict for {clock pins} $latencies {
    set times [lmap time [dict values $pins] {dict get $time $corner}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set count 0
    set worst 0.0
    set worst_name ""
    dict for {pin times} $pins {
      set name [[sta::sta_to_db_inst [$pin instance]] getName]
      if {![dict exists $port_registers $name]} continue
      incr count
      set offset [sta::time_sta_ui [expr {[dict get $times $corner] - $mean}]]
      if {abs($offset) > abs($worst)} {
        set worst $offset
        set worst_name $name
      }
    }
    puts [format "port registers %s %s: %d, worst %+.1f ps from the mean (%s)" $clock $corner $count $worst $worst_name]
  }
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
