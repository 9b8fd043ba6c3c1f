# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M7 carries power only midway between two reserved bundles: a VDD and VSS pair centred on each period
# boundary, so every via from M6 to M8 lands outside the bundles.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M8 $m8_strap M9 $m9_strap] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
set m7_pair_offset [expr {$bundle_period - $m7_strap_width - $m7_strap_spacing / 2 - $core_x}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
  -pitch $bundle_period -offset $m7_pair_offset

# VIAS
# The M1 and M2 rails are joined by one cut every 1.08 um. pdngen's default fills their whole overlap
# with cuts at 36 nm, 5.5 million of them, which the detailed router holds in every worker's checks.
# Cut pitches above M6 follow the DRC deck's cut spacing, not pdngen's default arrays.
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch [dict get $via_cut_pitch M1_M2]
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [dict get $via_cut_pitch M6_M7]
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch [dict get $via_cut_pitch M7_M8]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [dict get $via_cut_pitch M8_M9]

# SRAM GRID
# The SRAMs' supply pins are M4 bars across their full width; the core's M5 straps over them reach down.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -orient {R0 MY} -halo {1.0 0.0 1.0 0.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# SUPPLY CHECKS
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
