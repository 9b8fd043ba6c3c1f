set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/6_cts.odb"}]

# LIMIT
# Routing of the first full pass failed where cells filled 84% of a 40 um square after the clock tree
# and hold repair, with 43% over the whole core. Squares of 40 um at a 20 um step are held to 65% of
# their row area, SRAMs and blockages left out of it.
set window 40.0
set step 20.0
set density_limit 0.65
if {[info exists ::env(CHECK_DENSITY_LIMIT)]} {
  set density_limit $::env(CHECK_DENSITY_LIMIT)
}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set x0 [$core xMin]
set y0 [$core yMin]
set window_dbu [expr {round($window * $dbu)}]
set step_dbu [expr {round($step * $dbu)}]
set columns [expr {int(ceil(([$core xMax] - $x0 - $window_dbu) / double($step_dbu))) + 1}]
set lines [expr {int(ceil(([$core yMax] - $y0 - $window_dbu) / double($step_dbu))) + 1}]

# Adds a box's overlap with every window to one table, in um2.
proc add_box {table xa ya xb yb} {
  upvar $table sums
  set first_column [expr {max(0, int(floor(($xa - $::x0 - $::window_dbu) / double($::step_dbu))) + 1)}]
  set last_column [expr {min($::columns - 1, int(floor(($xb - $::x0) / double($::step_dbu))))}]
  set first_line [expr {max(0, int(floor(($ya - $::y0 - $::window_dbu) / double($::step_dbu))) + 1)}]
  set last_line [expr {min($::lines - 1, int(floor(($yb - $::y0) / double($::step_dbu))))}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    set wx0 [expr {$::x0 + $column * $::step_dbu}]
    set dx [expr {min($xb, $wx0 + $::window_dbu) - max($xa, $wx0)}]
    if {$dx <= 0} continue
    for {set line $first_line} {$line <= $last_line} {incr line} {
      set wy0 [expr {$::y0 + $line * $::step_dbu}]
      set dy [expr {min($yb, $wy0 + $::window_dbu) - max($ya, $wy0)}]
      if {$dy <= 0} continue
      set key "$column,$line"
      set area [expr {double($dx) * $dy / ($::dbu * $::dbu)}]
      dict set sums $key [expr {([dict exists $sums $key] ? [dict get $sums $key] : 0.0) + $area}]
    }
  }
}

# ROW AREA
set free {}
set row_count 0
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  add_box free [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
  incr row_count
}
if {$row_count == 0} {
  puts "density check: FAIL, $database has no rows"
  exit 1
}

# CELL AREA
# Fillers and decaps are left out, taps and endcaps are counted.
set used {}
set cells 0
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set box [$inst getBBox]
  add_box used [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY] / ($dbu * $dbu)}]
  incr cells
}
if {$cells == 0} {
  puts "density check: FAIL, $database holds no placed cells"
  exit 1
}

# REPORT
set squares {}
dict for {key area} $free {
  set square_area [expr {[dict exists $used $key] ? [dict get $used $key] : 0.0}]
  # Squares mostly over SRAMs or blockages say little: they are left out below a quarter of rows.
  if {$area < 0.25 * $window * $window} continue
  lassign [split $key ,] column line
  lappend squares [list [expr {$square_area / $area}] [expr {[$core xMin] / double($dbu) + $column * $step}] \
    [expr {[$core yMin] / double($dbu) + $line * $step}] $square_area $area]
}
set squares [lsort -real -decreasing -index 0 $squares]
set over 0
foreach square $squares {
  if {[lindex $square 0] > $density_limit} {
    incr over
  }
}
puts [format "density: %d cells, %.1f%% of the row area, in %d squares of %.0f um at a %.0f um step, limit %.0f%%" \
  $cells [expr {100 * $cell_area / $row_area}] [llength $squares] $window $step [expr {100 * $density_limit}]]
foreach square [lrange $squares 0 7] {
  lassign $square share x y square_area area
  puts [format "  x %6.1f to %6.1f  y %6.1f to %6.1f um  %5.1f%%  (%.0f of %.0f um2)" $x [expr {$x + $window}] \
    $y [expr {$y + $window}] [expr {100 * $share}] $square_area $area]
}

set failures 0
if {$unplaced > 0} {
  puts "FAIL $unplaced cells are not placed"
  incr failures
}
if {$over > 0} {
  lassign [lindex $squares 0] share x y
  puts [format "FAIL %d squares above %.0f%%, the densest %.1f%% at x %.1f, y %.1f um" $over \
    [expr {100 * $density_limit}] [expr {100 * $share}] $x $y]
  incr failures
}
if {$failures > 0} {
  puts "density check: FAIL, $database"
  exit 1
}
puts "density check: PASS, $database"
