# SRAMS BY NAME
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams [$inst getName] $inst
  }
}
if {[dict size $srams] != [llength $sram_slots] / 5} {
  fail "found [dict size $srams] $sram_master instances for [expr {[llength $sram_slots] / 5}] slots"
}

# PLACEMENT
# North SRAMs touch the core's north edge and south SRAMs its south edge. R0 has the pins on the west
# side and MY on the east side, so each pair faces its shared channel.
set placed {}
foreach {slot pattern row offset orientation} $sram_slots {
  set names [lsearch -all -inline -glob [dict keys $srams] $pattern]
  if {[llength $names] != 1} {
    fail "SRAM slot $slot matches [llength $names] instances: $names"
  }
  set name [lindex $names 0]
  set x [expr {$core_x + $offset}]
  set y [expr {$row eq "north" ? $core_north - $sram_height : $core_y}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [dict get $srams $name]
  $inst setPlacementStatus FIRM
  lappend placed $slot $inst
  dict unset srams $name
}
if {[dict size $srams] > 0} {
  fail "SRAMs without a slot: [dict keys $srams]"
}

# LEGALITY
set core [$block getCoreArea]
set pin_track [to_dbu 0.048]
foreach {slot inst} $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "SRAM $slot lies outside the core"
  }
  # The pins sit at 0.048 um steps from the macro's origin, as do the M4 tracks from the die's.
  if {[$box yMin] % $pin_track != 0} {
    fail "SRAM $slot pins are off the M4 tracks"
  }
  foreach {other other_inst} $placed {
    if {$other eq $slot} continue
    set other_box [$other_inst getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "SRAMs $slot and $other overlap"
    }
  }
}

# PIN CHANNELS
# A gap faced by a pin edge is a soft blockage: the placer leaves it to the pins' escape routes, and
# repair and hold buffers may still use it. Gaps between two pinless edges are closed by the row halo.
foreach row {north south} {
  set row_insts {}
  foreach {slot pattern slot_row offset orientation} $sram_slots {
    if {$slot_row eq $row} {
      lappend row_insts [list [[dict get $placed $slot] getBBox] $orientation]
    }
  }
  set row_insts [lsort -command {apply {{a b} {expr {[[lindex $a 0] xMin] - [[lindex $b 0] xMin]}}}} $row_insts]
  for {set index 1} {$index < [llength $row_insts]} {incr index} {
    lassign [lindex $row_insts [expr {$index - 1}]] west west_orientation
    lassign [lindex $row_insts $index] east east_orientation
    if {$west_orientation ne "MY" && $east_orientation ne "R0"} continue
    set region [list [expr {[$west xMax] / double($dbu)}] [expr {[$west yMin] / double($dbu)}] \
      [expr {[$east xMin] / double($dbu)}] [expr {[$east yMax] / double($dbu)}]]
    create_blockage -region $region -soft
  }
}
