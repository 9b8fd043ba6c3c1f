set source $::env(FAULT_SOURCE)
set target $::env(FAULT_TARGET)

read_db $source
set block [ord::get_db_block]

# One buffer of clk_cfg's root chain is taken out and its loads moved to its input net, so the tree's
# mean insertion delay moves by a whole buffer, twice the balance bound.
set buffer ""
foreach inst [$block getInsts] {
  if {[string match clk_cfg_delay_* [$inst getName]]} {
    set buffer $inst
    break
  }
}
if {$buffer eq ""} {
  error "$source has no clk_cfg root delay buffer"
}
set input [[$buffer findITerm A] getNet]
set output [[$buffer findITerm Y] getNet]
foreach iterm [$output getITerms] {
  if {[$iterm getInst] eq $buffer} continue
  $iterm disconnect
  $iterm connect $input
}
if {[llength [$output getBTerms]] > 0} {
  error "[$buffer getName] drives a port"
}
set name [$buffer getName]
odb::dbInst_destroy $buffer
odb::dbNet_destroy $output
write_db $target
puts "clock fault: $name taken out of clk_cfg's root chain"
