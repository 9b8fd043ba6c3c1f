set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/5_place.odb"}]
set site_file [expr {[info exists ::env(CHECK_SITES)] ? $::env(CHECK_SITES) : "build/flow/slice_sites.txt"}]

# TARGET
# Every register of the lane, the tracking file included, stays within 1 um of the site that the slice
# script gave it, after repair and legalization and in every later database.
set limit 1.0
set scope u_lane.*
set flop_masters {^(SDF|DFF|DHL|DLL)}

read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCRIPTED SITES
set stream [open $site_file]
set sites {}
set line_number 0
while {[gets $stream line] >= 0} {
  incr line_number
  if {![regexp {^(\S+) (-?[0-9]+(?:\.[0-9]+)?) (-?[0-9]+(?:\.[0-9]+)?)$} $line -> name x y]} {
    error "$site_file line $line_number cannot be read: '$line'"
  }
  if {[dict exists $sites $name]} {
    error "$site_file line $line_number repeats $name"
  }
  dict set sites $name [list $x $y]
}
close $stream
if {[dict size $sites] == 0} {
  error "$site_file lists no sites"
}

# DISTANCES
set failures 0
set worst 0.0
set worst_name none
set total 0.0
set far {}
dict for {name site} $sites {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "FAIL $name has a scripted site but is not in the database"
    incr failures
    continue
  }
  if {![$inst isPlaced]} {
    puts "FAIL $name is not placed"
    incr failures
    continue
  }
  lassign [$inst getLocation] x y
  lassign $site site_x site_y
  set distance [expr {hypot($x / double($dbu) - $site_x, $y / double($dbu) - $site_y)}]
  set total [expr {$total + $distance}]
  if {$distance > $worst} {
    set worst $distance
    set worst_name $name
  }
  if {$distance > $limit} {
    lappend far [list $name $distance $x $y $site_x $site_y]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 1 $far] 0 19] {
  lassign $entry name distance x y site_x site_y
  puts [format "FAIL %s is %.3f um from its site (%.3f %.3f), at (%.3f %.3f)" $name $distance $site_x $site_y [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
if {[llength $far] > 20} {
  puts "FAIL ... and [expr {[llength $far] - 20}] more beyond $limit um"
}
incr failures [llength $far]

# REGISTERS WITHOUT A SITE
set unlisted 0
set lane_flops 0
foreach inst [$block getInsts] {
  if {![string match $scope [$inst getName]] || ![regexp $flop_masters [[$inst getMaster] getName]]} continue
  incr lane_flops
  if {![dict exists $sites [$inst getName]]} {
    if {$unlisted < 20} {
      puts "FAIL [$inst getName] ([[$inst getMaster] getName]) is a lane register without a scripted site"
    }
    incr unlisted
  }
}
incr failures $unlisted

# VERDICT
puts [format "slice placement: %d scripted sites, %d lane registers, %d beyond %.1f um, %d without a site, worst %.3f um (%s), mean %.3f um" \
  [dict size $sites] $lane_flops [llength $far] $limit $unlisted $worst $worst_name [expr {$total / [dict size $sites]}]]
if {$failures > 0} {
  # The slice stage rewrites the site list long before the matching placement exists.
  if {[llength $far] > [dict size $sites] / 2} {
    puts "note: most registers are off their sites; check that $site_file comes from the run that made $database"
  }
  puts "slice check: FAIL, $failures findings in $database"
  exit 1
}
puts "slice check: PASS, $database"
