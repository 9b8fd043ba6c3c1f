lassign $argv source target
set stream [open $source]
set netlist [read $stream]
close $stream

if {![regexp {TIELOx[0-9]+_ASAP7_75t_[A-Z]+ +\S+ +\(\.L\(([^)]+)\)\);} $netlist -> tie_low]} {
  error "$source has no tie-low cell"
}
if {![regexp -indices {\n (ICGx[0-9A-Za-z]+_ASAP7_75t_[A-Z]+) +(\S+) +\([^;]*\);} $netlist gate]} {
  error "$source has no clock gate"
}
set block [string range $netlist {*}$gate]
if {![regsub {\.SE\([^)]*\)} $block ".SE($tie_low)" changed]} {
  error "the first clock gate of $source has no SE connection"
}
regexp {\n \S+ +(\S+)} $block -> gate_name
set netlist [string replace $netlist {*}$gate $changed]

set stream [open $target w]
puts -nonewline $stream $netlist
close $stream
puts "scan fault: SE of $gate_name tied to $tie_low"
