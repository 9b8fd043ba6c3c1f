source scripts/scan_chains.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/5_place.odb"}]

# TARGETS
# 16 chains, each inside one clock domain, with the reset synchronizers' flops outside every chain. The
# longest chain sets the shift time, so it may exceed an even split of all scan flops by 5%, and the
# chains of one domain may differ by 2% of the longest.
set chain_count 16
set overall_margin 0.05
set domain_margin 0.02
set synchronizers u_reset_sync_*

set failures {}
proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    lappend ::failures $message
    puts "FAIL $message"
  }
}

read_db $database
set block [ord::get_db_block]

# PORTS
for {set index 0} {$index < $chain_count} {incr index} {
  foreach port [list "scan_in\[$index\]" "scan_out\[$index\]"] {
    expect {[$block findBTerm $port] ne "NULL"} "port $port is missing"
  }
}
expect {[$block findBTerm "scan_in\[$chain_count\]"] eq "NULL"} "more than $chain_count scan inputs"

# CHAINS
set chained [dict create]
set lengths [dict create]
foreach chain [scan_trace_chains $block $chain_count] {
  set index [dict get $chain index]
  set flops [dict get $chain flops]
  if {[dict get $chain error] ne ""} {
    expect 0 "chain $index: [dict get $chain error]"
    continue
  }
  set domains [dict create]
  foreach inst $flops {
    set domain [scan_clock_domain $inst]
    if {$domain eq ""} {
      set domain "no clock port"
    }
    dict incr domains $domain
    if {[dict exists $chained [$inst getName]]} {
      expect 0 "[$inst getName] is in chain [dict get $chained [$inst getName]] and chain $index"
    }
    dict set chained [$inst getName] $index
    expect {![string match $synchronizers [$inst getName]]} "chain $index holds the reset synchronizer flop [$inst getName]"
  }
  set summary [join [lmap {domain count} $domains {list $domain $count}] ", "]
  expect {[dict size $domains] == 1 && [lindex [dict keys $domains] 0] in {clk_core clk_cfg}} "chain $index mixes or lacks clock domains: $summary"
  if {[dict size $domains] == 1} {
    dict lappend lengths [lindex [dict keys $domains] 0] [llength $flops]
  }
  puts [format "chain %2d: %-8s %5d flops, %s" $index [join [dict keys $domains] +] [llength $flops] [expr {[dict get $chain inverters] % 2 ? "inverting" : "non-inverting"}]]
}

# EVERY SCAN FLOP IN A CHAIN
# Scan flops and clock gates must also take SE from scan_en, through buffers alone.
set scan_flops 0
set unchained {}
set plain_synchronizer_flops 0
set loose_enables {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match $synchronizers [$inst getName]] && [regexp {^(DFF|SDF)} $master_name]} {
    incr plain_synchronizer_flops
  }
  if {[scan_flop $inst]} {
    incr scan_flops
    if {![dict exists $chained [$inst getName]]} {
      lappend unchained [$inst getName]
    }
  } elseif {![string match ICG* $master_name]} {
    continue
  }
  set enable [$inst findITerm SE]
  set source {"" 0}
  if {[$enable getNet] ne "NULL"} {
    set source [scan_net_source [$enable getNet] 0]
  }
  if {[lindex $source 0] ne "scan_en" || [lindex $source 1] % 2 != 0} {
    lappend loose_enables [$inst getName]
  }
}
expect {[llength $unchained] == 0} "[llength $unchained] scan flops are in no chain, such as [lrange $unchained 0 4]"
expect {[llength $loose_enables] == 0} "[llength $loose_enables] scan flops or clock gates do not take SE from scan_en, such as [lrange $loose_enables 0 4]"
expect {$plain_synchronizer_flops > 0} "no reset synchronizer flops found under $synchronizers"

# BALANCE
set total [dict size $chained]
set even [expr {int(ceil($total / double($chain_count)))}]
set longest 0
dict for {domain counts} $lengths {
  set domain_longest [tcl::mathfunc::max {*}$counts]
  set domain_shortest [tcl::mathfunc::min {*}$counts]
  set longest [expr {max($longest, $domain_longest)}]
  puts "$domain: $domain_shortest to $domain_longest flops in [llength $counts] of $chain_count chains"
  expect {$domain_shortest >= (1 - $domain_margin) * $domain_longest} "$domain chains range from $domain_shortest to $domain_longest flops"
}
puts [format "scan chains: %d flops in %d chains, longest %d, even split %d (%+.1f%%), %d reset synchronizer flops outside" \
  $total $chain_count $longest $even [expr {100.0 * ($longest - $even) / max($even, 1)}] $plain_synchronizer_flops]
expect {$longest <= (1 + $overall_margin) * $even} "the longest chain has $longest flops, over [expr {int($overall_margin * 100)}]% above an even split of $even"

# VERDICT
if {[llength $failures] > 0} {
  puts "scan check: FAIL, [llength $failures] findings in $database"
  exit 1
}
puts "scan check: PASS, $database"
