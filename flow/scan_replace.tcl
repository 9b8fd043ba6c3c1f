source flow/common.tcl

read_physical_views
read_timing_views
read_db $build_dir/2_floorplan.odb
set_dont_use $synth_dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# odb swaps a master only for one with the same pins, so each flop is rebuilt under its own name as the
# SDFH of the same drive and Vt, with its nets moved across. SE joins scan_en; SI waits for the stitch.
# The reset synchronizers' flops stay plain, outside the chains.
set replaced 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(S?L)$} $master_name -> size vt]} continue
  set name [$inst getName]
  if {[string match u_reset_sync_* $name]} {
    incr kept
    continue
  }
  set twin [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr replaced
}
global_connect

# NON-SCAN FLOPS
# Only the reset synchronizers may keep flops without a scan input.
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} continue
  if {![string match u_reset_sync_* [$inst getName]]} {
    fail "[$inst getName] ($master_name) has no scan twin"
  }
}
puts "scan replacement: $replaced flops replaced, $kept synchronizer flops kept"
count_cells 3_scan

write_db $build_dir/3_scan.odb
