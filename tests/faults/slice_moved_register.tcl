set source $::env(FAULT_SOURCE)
set target $::env(FAULT_TARGET)
set site_file $::env(FAULT_SITES)

read_db $source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The first register of the site list moves 22 sites (1.188 um) east, as a legalizer push would.
set stream [open $site_file]
gets $stream line
close $stream
set name [lindex [split $line] 0]
set inst [$block findInst $name]
if {$inst eq "NULL"} {
  error "$name is not in $source"
}
lassign [$inst getLocation] x y
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + round(22 * 0.054 * $dbu)}] $y
$inst setPlacementStatus $status
write_db $target
puts "slice fault: $name moved by 1.188 um"
