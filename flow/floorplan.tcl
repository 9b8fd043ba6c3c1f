source flow/common.tcl

read_physical_views
read_timing_views
read_verilog $build_dir/1_synth.v
link_design $design
set_dont_use $synth_dont_use
read_constraints constraints/uleq_flow.sdc
check_constraints
count_cells 1_synth

# OUTLINE
set core_east [expr {$core_x + $core_width}]
set core_north [expr {$core_y + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y $core_east $core_north]
source $platform_dir/openRoad/make_tracks.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

source flow/macros.tcl
source flow/reserve_m7.tcl
source flow/pins.tcl

# TAPS
# Rows keep 1 um from the SRAMs' sides and run right up to their pinless north and south edges, so the
# lane's band keeps all of its rows.
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x [lindex $macro_row_halo 0] \
  -halo_width_y [lindex $macro_row_halo 1]

source flow/power.tcl

write_db $build_dir/2_floorplan.odb
