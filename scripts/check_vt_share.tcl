set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/5_place.odb"}]

# TARGET
# SLVT may make up at most 25% of the placed standard cells; LVT and RVT are free. Taps, fillers and
# decaps are not logic cells and are left out of the count, as are the SRAMs.
set slvt_limit 0.25

read_db $database
set block [ord::get_db_block]

set counts [dict create LVT 0 RVT 0 SLVT 0]
set areas [dict create LVT 0.0 RVT 0.0 SLVT 0.0]
set skipped 0
set unplaced 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr skipped
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> suffix]} {
    error "cell [$inst getName] has master $name of no known threshold voltage"
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set vt [dict get {L LVT R RVT SL SLVT} $suffix]
  dict incr counts $vt
  dict set areas $vt [expr {[dict get $areas $vt] + [$master getArea] / double($dbu * $dbu)}]
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
if {$cells == 0} {
  error "$database holds no standard cells"
}

# REPORT
foreach vt {LVT RVT SLVT} {
  puts [format "%-4s %7d cells %5.1f%%  %9.1f um2" $vt [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $cells}] [dict get $areas $vt]]
}
set share [expr {double([dict get $counts SLVT]) / $cells}]
puts [format "Vt mix: %d cells (%d taps, fillers and macros left out), SLVT %.2f%%, limit %.0f%%" $cells $skipped [expr {100 * $share}] [expr {100 * $slvt_limit}]]

set failures 0
if {$unplaced > 0} {
  puts "FAIL $unplaced cells are not placed"
  incr failures
}
if {$share > $slvt_limit} {
  puts [format "FAIL SLVT is %.2f%% of the cells, above %.0f%%" [expr {100 * $share}] [expr {100 * $slvt_limit}]]
  incr failures
}
if {$failures > 0} {
  puts "Vt check: FAIL, $database"
  exit 1
}
puts "Vt check: PASS, $database"
