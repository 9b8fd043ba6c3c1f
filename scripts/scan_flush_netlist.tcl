source flow/settings.tcl
source flow/libraries.tcl
source scripts/scan_chains.tcl

set netlist $::env(SCAN_FLUSH_NETLIST)
set work $::env(SCAN_FLUSH_WORK)
set chain_count 16

# NETLIST
read_lef [technology_lef]
foreach vt {L SL R} {
  read_lef [cell_lef $vt]
}
read_lef [macro_lef]
read_verilog $netlist
link_design $design
set block [ord::get_db_block]

# CHAINS
# Every chain is written out, a broken one with -1 flops, so that the simulation still measures it.
set broken 0
set stream [open $work/chains.txt w]
foreach chain [scan_trace_chains $block $chain_count] {
  set index [dict get $chain index]
  set flops [dict get $chain flops]
  set domains [lsort -unique [lmap inst $flops {scan_clock_domain $inst}]]
  set domain [expr {[llength $domains] == 1 && [lindex $domains 0] ne "" ? [lindex $domains 0] : "mixed"}]
  if {[dict get $chain error] ne ""} {
    puts "scan chain $index: [dict get $chain error]"
    puts $stream "$index -1 0 $domain"
    incr broken
    continue
  }
  puts "scan chain $index: $domain, [llength $flops] flops, [dict get $chain inverters] inversions"
  puts $stream "$index [llength $flops] [dict get $chain inverters] $domain"
}
close $stream
puts "scan chain trace: $broken of $chain_count chains cannot be followed"

# SHIFT CONE
# Only the logic that can reach a scan output while shifting is kept: the chains, their clocks with the
# clock gates, and the scan enable tree. A scan flop or clock gate whose SE follows scan_en through
# buffers ignores its D or ENA pin while scan_en is 1, so that pin's logic is dropped and its net left
# undriven. If that reasoning failed anywhere, the undriven net would show as an unknown at a scan output
# in the four-state simulation, and the flush would fail.
if {[info exists ::env(SCAN_FLUSH_FULL)] && $::env(SCAN_FLUSH_FULL)} {
  exit [expr {$broken > 0 ? 2 : 0}]
}

proc follows_scan_enable {inst} {
  set pin [$inst findITerm SE]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    return 0
  }
  lassign [scan_net_source [$pin getNet] 0] port inverters
  return [expr {$port eq "scan_en" && $inverters % 2 == 0}]
}

set kept [dict create]
set nets {}
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend nets [$bterm getNet]
  }
}
set dropped_pins 0
while {[llength $nets] > 0} {
  set net [lindex $nets end]
  set nets [lrange $nets 0 end-1]
  lassign [scan_net_driver $net] kind driver
  if {$kind ne "pin"} continue
  set inst [$driver getInst]
  if {[dict exists $kept [$inst getName]]} continue
  dict set kept [$inst getName] 1
  set skip {}
  set master_name [[$inst getMaster] getName]
  if {[scan_flop $inst] && [follows_scan_enable $inst]} {
    set skip D
  } elseif {[string match ICG* $master_name] && [follows_scan_enable $inst]} {
    set skip ENA
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] in $skip} {
      incr dropped_pins
      continue
    }
    lappend nets [$iterm getNet]
  }
}

set total 0
set removed 0
foreach inst [$block getInsts] {
  incr total
  if {![dict exists $kept [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "shift cone: [dict size $kept] of $total cells kept, $dropped_pins D and ENA pins left undriven"
write_verilog $work/shift.v

if {$broken > 0} {
  exit 2
}
