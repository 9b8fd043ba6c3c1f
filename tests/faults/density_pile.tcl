set source $::env(FAULT_SOURCE)
set target $::env(FAULT_TARGET)

read_db $source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Free cells from the whole core are stacked on the rows of one 40 um square at the core's centre,
# which then holds more cell area than its rows: the check must find it above the limit.
set x0 [expr {([$core xMin] + [$core xMax]) / 2 - 20 * $dbu}]
set y0 [expr {([$core yMin] + [$core yMax]) / 2 - 20 * $dbu}]
set moved 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed] || ![$inst isPlaced]} continue
  $inst setLocation [expr {$x0 + ($moved * 331) % (38 * $dbu)}] [expr {$y0 + (($moved / 97) % 140) * round(0.27 * $dbu)}]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  incr moved
  if {$area > 2000.0} break
}
write_db $target
puts [format "density fault: %d cells with %.0f um2 moved into the square at x %.1f, y %.1f um" $moved $area \
  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
