# CLOCK DOMAINS
# Each scan flop is traced back from its clock pin through the clock gates to a clock port.
proc clock_root {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk_core clk_cfg}} {
    fail "scan flop [$inst getName] has no clock from a clock port"
  }
  dict lappend domains $root $inst
}

# CHAINS PER DOMAIN
# The 16 chains are shared out in proportion to each domain's flops, at least one each.
set chain_count 16
set total 0
dict for {domain flops} $domains {
  incr total [llength $flops]
}
set cfg_chains [expr {max(1, round($chain_count * [llength [dict get $domains clk_cfg]] / double($total)))}]
set chain_domains [concat [lrepeat [expr {$chain_count - $cfg_chains}] clk_core] [lrepeat $cfg_chains clk_cfg]]

# ORDER BY LOCATION
# A domain's flops are cut into strips of equal count from west to east, one strip per chain. A chain
# climbs the west half of its strip and comes back down the east half, so it starts and ends near its
# pins on the south edge.
set chains {}
foreach domain {clk_core clk_cfg} {
  set flops [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $domains $domain]]
  set count [llength [lsearch -all $chain_domains $domain]]
  set size [expr {int(ceil([llength $flops] / double($count)))}]
  for {set strip 0} {$strip < $count} {incr strip} {
    set members [lrange $flops [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
    set half [expr {[llength $members] / 2}]
    set by_y {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}}
    set climbing [lsort -command $by_y [lrange $members 0 [expr {$half - 1}]]]
    set falling [lsort -decreasing -command $by_y [lrange $members $half end]]
    lappend chains [concat $climbing $falling]
  }
}

# STITCH
# SDFH has only QN, so the data inverts at every stage of a chain. Each scan_out port leaves the tie
# net that held it low and takes the chain's last QN.
set index 0
foreach chain $chains {
  set scan_in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set previous $scan_in_net
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[$inst getId]"]
      [$inst findITerm QN] connect $previous
    }
  }
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  $scan_out connect $previous
  puts "scan chain $index: [lindex $chain_domains $index], [llength $chain] flops"
  incr index
}
