set source $::env(FAULT_SOURCE)
set target $::env(FAULT_TARGET)

read_db $source
set db [ord::get_db]
set block [ord::get_db_block]

# LVT cells become their SLVT twins, which have the same footprint, until SLVT is 26% of the logic cells.
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW} && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    lappend cells $inst
  }
}
set slvt [llength [lsearch -all -regexp [lmap inst $cells {[$inst getMaster] getName}] {_SL$}]]
set wanted [expr {int(ceil(0.26 * [llength $cells]))}]
set swapped 0
foreach inst $cells {
  if {$slvt >= $wanted} break
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin_name]} continue
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr slvt
  incr swapped
}
write_db $target
puts "Vt fault: $swapped LVT cells swapped to SLVT, $slvt of [llength $cells] cells are SLVT"
