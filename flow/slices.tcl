source flow/common.tcl
source flow/slice_rules.tcl

read_physical_views
read_timing_views
read_db $build_dir/3_scan.odb
set_dont_use $synth_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set core [$block getCoreArea]

# LANE FLOPS
set lane_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [string match $slice_scope [$inst getName]]} {
    dict set lane_flops [$inst getName] $inst
  }
}

# OCCUPIED SITES
# Taps and endcaps are fixed already, so each row keeps a list of taken intervals.
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set row [expr {([$box yMin] - [$core yMin]) / $row_dbu}]
  dict lappend taken $row [list [$box xMin] [$box xMax]]
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {([$box yMin] - [$core yMin]) / $row_dbu}]
  dict lappend rows $index [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Returns the first free x at or east of x in a row for a cell of the given width, or fails.
proc free_site {row x width} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach interval [expr {[dict exists $::taken $row] ? [dict get $::taken $row] : {}}] {
      lassign $interval x0 x1
      if {$x < $x1 && $x0 < $x + $width} {
        set x [expr {$x1 + (($::site_dbu - ($x1 - [$::core xMin]) % $::site_dbu) % $::site_dbu)}]
        set moved 1
      }
    }
  }
  foreach segment [expr {[dict exists $::rows $row] ? [dict get $::rows $row] : {}}] {
    lassign $segment x0 x1 orientation
    if {$x >= $x0 && $x + $width <= $x1} {
      return [list $x $orientation]
    }
  }
  fail "no row site for a slice flop at x [expr {$x / double($::dbu)}] in row $row"
}

# REGISTER WIDTHS
set widths {}
dict for {flop_name inst} $lane_flops {
  set plain [string map {\\ {}} $flop_name]
  if {[regexp {^(.*)\[([0-9]+)\]$} $plain -> base bit]} {
    dict set widths $base [expr {max($bit + 1, [expr {[dict exists $widths $base] ? [dict get $widths $base] : 1}])}]
  }
}

# Returns the slice of one register bit.
proc slice_of {plain mode} {
  set count $::slice_count
  if {![regexp {^(.*)\[([0-9]+)\]$} $plain -> base bit]} {
    return [expr {$count / 2}]
  }
  set width [dict get $::widths $base]
  if {$width < $count} {
    return [expr {$count / 2 - $width / 2 + $bit}]
  }
  if {$mode eq "packed" && $width % $count == 0} {
    return [expr {$bit % $count}]
  }
  return [expr {$bit * $count / $width}]
}

# Returns the first row of a slice.
proc slice_first_row {scope slice} {
  if {$scope eq "band"} {
    return [expr {$::band_first_row + $slice * $::band_slice_rows}]
  }
  set half [expr {$::slice_count / 2}]
  if {$slice < $half} {
    return [expr {$::flank_south_row + $slice * $::flank_slice_rows}]
  }
  return [expr {$::flank_north_row + ($slice - $half) * $::flank_slice_rows}]
}

# COLUMNS
# A column's flops of one slice fill its rows evenly from the bottom, as many to a row as the fullest
# slice needs; the column is as wide as its widest row.
set report [open $report_dir/slices.txt w]
set sites [open $build_dir/slice_sites.txt w]
puts $report [format "%-22s %8s %5s %6s %6s %6s %8s %8s" column x_um scope flops slices rows per_row width_um]
set claimed 0
foreach column $slice_columns {
  lassign $column name offset mode scope pattern
  set x_start [expr {[$core xMin] + round($offset / $site_width) * $site_dbu}]
  if {$scope eq "band"} {
    set slice_rows $band_slice_rows
  } elseif {$scope eq "flank" && $offset >= $band_east} {
    set slice_rows $flank_slice_rows
  } else {
    fail "slice column $name takes rows '$scope' at x $offset um"
  }

  set members {}
  foreach flop_name [lsort -dictionary [dict keys $lane_flops]] {
    set plain [string map {\\ {}} $flop_name]
    if {![regexp $pattern $plain]} continue
    dict lappend members [slice_of $plain $mode] [dict get $lane_flops $flop_name]
    dict unset lane_flops $flop_name
  }
  if {[dict size $members] == 0} {
    fail "slice column $name matches no flop"
  }

  set pitch 0
  set count 0
  set widest 1
  dict for {slice insts} $members {
    foreach inst $insts {
      set pitch [expr {max($pitch, [[$inst getMaster] getWidth])}]
    }
    set widest [expr {max($widest, int(ceil([llength $insts] / double($slice_rows))))}]
  }
  dict for {slice insts} $members {
    set count [expr {$count + [llength $insts]}]
    set used_rows [expr {int(ceil([llength $insts] / double($widest)))}]
    set index 0
    foreach inst $insts {
      set group [expr {$index / $widest}]
      set row [expr {[slice_first_row $scope $slice] + $group * $slice_rows / $used_rows}]
      set x [expr {$x_start + ($index % $widest) * $pitch}]
      set x [expr {$x + (($site_dbu - ($x - [$core xMin]) % $site_dbu) % $site_dbu)}]
      lassign [free_site $row $x [[$inst getMaster] getWidth]] x orientation
      $inst setOrient $orientation
      $inst setLocation $x [expr {[$core yMin] + $row * $row_dbu}]
      $inst setPlacementStatus FIRM
      dict lappend taken $row [list $x [expr {$x + $pitch}]]
      puts $sites "[$inst getName] [expr {$x / double($dbu)}] [expr {([$core yMin] + $row * $row_dbu) / double($dbu)}]"
      incr index
    }
  }
  incr claimed $count
  puts $report [format "%-22s %8.2f %5s %6d %6d %6d %8d %8.2f" $name $offset $scope $count [dict size $members] $slice_rows $widest [expr {$widest * $pitch / double($dbu)}]]
}
close $report
close $sites

# EVERY LANE FLOP IN A COLUMN
if {[dict size $lane_flops] > 0} {
  fail "[dict size $lane_flops] lane flops match no slice column, such as [lrange [dict keys $lane_flops] 0 4]"
}
puts "slice placement: $claimed flops fixed in [llength $slice_columns] columns"

write_db $build_dir/4_slices.odb
