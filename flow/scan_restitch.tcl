proc tree_repeater {master_name} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
}

proc cell_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders {object x y} items by a walk that always goes to the nearest item left.
proc nearest_first {items cursor} {
  set ordered {}
  while {[llength $items] > 0} {
    lassign $cursor x y
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lappend ordered [lindex $items $best]
    set cursor [lrange [lindex $items $best] 1 2]
    set items [lreplace $items $best $best]
  }
  return $ordered
}

# Depth-first from a clock net: its own scan flops by distance, then each buffer's or clock gate's
# branch, the nearest first. Appends to ::tree_order and records each flop's leaf net in ::tree_leaf.
proc walk_clock_net {net cursor} {
  set flops {}
  set branches {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[tree_repeater $master_name] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
    } elseif {[string match ICG* $master_name] && $pin eq "CLK"} {
      set output [[$inst findITerm GCLK] getNet]
    } else {
      if {$pin eq "CLK" && [$inst findITerm SI] ne "NULL"} {
        lappend flops [list $inst {*}[cell_center $inst]]
      }
      continue
    }
    if {$output ne "NULL"} {
      lappend branches [list $output {*}[cell_center $inst]]
    }
  }
  foreach item [nearest_first $flops $cursor] {
    lappend ::tree_order [lindex $item 0]
    dict set ::tree_leaf [lindex $item 0] [$net getName]
    set cursor [lrange $item 1 2]
  }
  foreach item [nearest_first $branches $cursor] {
    set cursor [walk_clock_net [lindex $item 0] $cursor]
  }
  return $cursor
}

# Removes the buffers and inverters left driving nothing, up to a port's own buffer.
proc sweep_net {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![tree_repeater [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getBTerms]] > 0} {
      return
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr ::swept_repeaters
    set net $input
  }
}

# TREE ORDER
# A hop between flops of different branches has the unshared clock path of both against its hold
# check, and the placement's stitch made such hops across units and clock gates. Each domain's flops are
# listed leaf net by leaf net in a depth-first walk of its tree, so the leaves of one buffer or clock gate
# follow each other, and a leaf's flops follow each other by distance.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
    incr scan_flops
  }
}
set tree_leaf {}
set domains {}
foreach domain {clk_core clk_cfg} {
  set port [$block findBTerm $domain]
  set box [$port getBBox]
  set tree_order {}
  walk_clock_net [$port getNet] [list [$box xMin] [$box yMin]]
  dict set domains $domain $tree_order
}
if {[dict size $tree_leaf] != $scan_flops} {
  fail "[expr {$scan_flops - [dict size $tree_leaf]}] of $scan_flops scan flops are not below a clock port's tree"
}

# CHAINS PER DOMAIN
# The 16 chains are shared out in proportion to each domain's flops, at least one each, and a domain's
# list is cut into pieces of equal count. Pieces go to the scan ports from west to east.
set chain_count 16
set cfg_chains [expr {max(1, round($chain_count * [llength [dict get $domains clk_cfg]] / double($scan_flops)))}]
set chain_domains [concat [lrepeat [expr {$chain_count - $cfg_chains}] clk_core] [lrepeat $cfg_chains clk_cfg]]
set chains [lrepeat $chain_count {}]
foreach domain {clk_core clk_cfg} {
  set flops [dict get $domains $domain]
  set indices [lsearch -all $chain_domains $domain]
  set count [llength $indices]
  set pieces {}
  for {set piece 0} {$piece < $count} {incr piece} {
    set members [lrange $flops [expr {$piece * [llength $flops] / $count}] \
      [expr {($piece + 1) * [llength $flops] / $count - 1}]]
    set x 0.0
    foreach inst $members {
      set x [expr {$x + [lindex [cell_center $inst] 0]}]
    }
    lappend pieces [list $members [expr {$x / [llength $members]}]]
  }
  set ports {}
  foreach index $indices {
    lappend ports [list $index [[[$block findBTerm "scan_in\[$index\]"] getBBox] xMin]]
  }
  foreach piece [lsort -real -index 1 $pieces] port [lsort -integer -index 1 $ports] {
    lset chains [lindex $port 0] [lindex $piece 0]
  }
}

# OLD CHAINS
# Every SI pin leaves its net, and buffers that placement's repair put on those hops go with it.
set swept_repeaters 0
set loose {}
foreach inst [dict keys $tree_leaf] {
  set scan_input [$inst findITerm SI]
  set net [$scan_input getNet]
  if {$net ne "NULL"} {
    $scan_input disconnect
    dict set loose [$net getName] 1
  }
}
set tails {}
for {set index 0} {$index < $chain_count} {incr index} {
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set driver ""
  foreach iterm [[$scan_out getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [tree_repeater [[$driver getMaster] getName]]} {
    set tail [$driver findITerm A]
  } else {
    set tail $scan_out
  }
  set net [$tail getNet]
  $tail disconnect
  if {$net ne "NULL"} {
    dict set loose [$net getName] 1
  }
  lappend tails $tail
}
foreach name [dict keys $loose] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    sweep_net $net
  }
}

# STITCH
# SDFH has only QN, so the data inverts at every stage of a chain. A chain starts after the scan_in
# port's own buffer and ends on the scan_out port's buffer, where they have one.
set index 0
foreach chain $chains tail $tails {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  set loads {}
  foreach iterm [$previous getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set port_buffer [[lindex $loads 0] getInst]
    if {[tree_repeater [[$port_buffer getMaster] getName]]} {
      set previous [[$port_buffer findITerm Y] getNet]
    }
  }
  set leaves 0
  set hop_length 0
  set last ""
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
    if {$last eq "" || [dict get $tree_leaf $last] ne [dict get $tree_leaf $inst]} {
      incr leaves
    }
    if {$last ne ""} {
      lassign [cell_center $last] x0 y0
      lassign [cell_center $inst] x1 y1
      set hop_length [expr {$hop_length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set last $inst
  }
  $tail connect $previous
  puts [format "scan chain %d: %s, %d flops on %d leaf nets, %.0f um between flops" $index \
    [lindex $chain_domains $index] [llength $chain] $leaves [expr {$hop_length / double([$block getDbUnitsPerMicron])}]]
  incr index
}
puts "scan chains: $swept_repeaters buffers of the placement's chains removed"
