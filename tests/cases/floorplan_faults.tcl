source flow/settings.tcl
set fault_dir $build_dir/tests
file mkdir $fault_dir

# Runs the floorplan check on a faulty input and requires it to fail with the expected message.
proc expect_failure {fault message database settings} {
  set ::env(FLOORPLAN_DB) $database
  set ::env(FLOORPLAN_SETTINGS) $settings
  set status [catch {exec openroad -no_init -exit scripts/check_floorplan.tcl 2>@1} output]
  unset ::env(FLOORPLAN_DB) ::env(FLOORPLAN_SETTINGS)
  if {!$status} {
    error "$fault: the floorplan check passed"
  }
  if {[string first $message $output] < 0} {
    error "$fault: the floorplan check failed without '$message':\n$output"
  }
  puts "$fault: the check fails as it should ($message)"
}

# ROTATED SRAM
read_db $build_dir/5_place.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match u_covariance.u_bank_0.* [$inst getName]] && [[$inst getMaster] getName] eq $sram_master} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
  }
}
write_db $fault_dir/rotated_sram.odb
expect_failure "rotated SRAM" "SRAM COV0: orientation R90 is rotated" $fault_dir/rotated_sram.odb flow/settings.tcl

# NARROW M7 BUNDLES
set stream [open flow/settings.tcl]
set settings [read $stream]
close $stream
regsub {set bundle_tracks 64} $settings {set bundle_tracks 48} settings
set stream [open $fault_dir/narrow_bundles.tcl w]
puts $stream $settings
close $stream
expect_failure "narrow M7 bundles" "M7 tracks reserved, not one third" $build_dir/5_place.odb $fault_dir/narrow_bundles.tcl
