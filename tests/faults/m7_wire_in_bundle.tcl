source flow/settings.tcl
set source $::env(FAULT_SOURCE)
set target $::env(FAULT_TARGET)

read_db $source
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set dbu [$block getDbUnitsPerMicron]

# A 10 um wire of s_axis_tvalid runs on the middle track of bundle 11 and ends in a via to M8, appended
# to the net's routing where it has some. A special wire of m_axis_tvalid lies on the first track of
# bundle 3.
proc track_x {bundle offset} {
  set track [expr {$bundle * $::bundle_period_tracks + ($::bundle_period_tracks - $::bundle_tracks) / 2 + $offset}]
  return [expr {round(($::m7_offset + $track * $::m7_pitch) * $::dbu)}]
}
set net [$block findNet s_axis_tvalid]
if {$net eq "NULL"} {
  error "$source has no net s_axis_tvalid"
}
set encoder [odb::dbWireEncoder]
set wire [$net getWire]
if {$wire eq "NULL"} {
  $encoder begin [odb::dbWire_create $net]
} else {
  $encoder append $wire
}
set x [track_x 11 [expr {$bundle_tracks / 2}]]
$encoder newPath $m7 ROUTED
$encoder addPoint $x [expr {50 * $dbu}]
$encoder addPoint $x [expr {60 * $dbu}]
$encoder addTechVia [[ord::get_db_tech] findVia VIA78]
$encoder end

set special [$block findNet m_axis_tvalid]
if {$special eq "NULL"} {
  error "$source has no net m_axis_tvalid"
}
set x [track_x 3 0]
set half_width [expr {[$m7 getWidth] / 2}]
odb::dbSBox_create [odb::dbSWire_create $special ROUTED] $m7 [expr {$x - $half_width}] [expr {120 * $dbu}] \
  [expr {$x + $half_width}] [expr {125 * $dbu}] STRIPE
write_db $target
puts "M7 fault: s_axis_tvalid wire and via in bundle 11, m_axis_tvalid special wire in bundle 3"
