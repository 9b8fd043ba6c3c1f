source scripts/scan_chains.tcl
set source $::env(FAULT_SOURCE)
set target $::env(FAULT_TARGET)

read_db $source
set block [ord::get_db_block]

# The middle flop of chain 0 (clk_core) and of chain 15 (clk_cfg) trade places, so that each chain
# holds one flop of the other domain while both still run from their own scan_in to their own scan_out.
set chains [scan_trace_chains $block 16]
set places {}
foreach index {0 15} {
  set flops [dict get [lindex $chains $index] flops]
  if {[llength $flops] < 3} {
    error "chain $index of $source has too few flops to swap"
  }
  set middle [expr {[llength $flops] / 2}]
  set flop [lindex $flops $middle]
  set next [[lindex $flops [expr {$middle + 1}]] findITerm SI]
  lappend places [dict create flop $flop input [[$flop findITerm SI] getNet] next $next output [$next getNet]]
}
lassign $places first second
foreach {place other} [list $first $second $second $first] {
  set input [[dict get $place flop] findITerm SI]
  $input disconnect
  $input connect [dict get $other input]
  [dict get $place next] disconnect
  [dict get $place next] connect [dict get $other output]
}
write_db $target
puts "scan fault: [[dict get $first flop] getName] and [[dict get $second flop] getName] swapped between chains 0 and 15"
