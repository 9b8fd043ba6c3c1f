source flow/settings_synth.tcl

# CONSTRAINTS
set asynchronous_inputs {rst_core_n rst_cfg_n}

# FLOORPLAN
# The core is set here alone, in sites and rows; the die, the band and the slices follow from it. Its
# height must stay a multiple of 8 rows (2.16 um, also 45 M4 pitches), so that SRAMs flush with both core
# edges have their pins on M4 tracks.
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set core_sites 5060
set core_rows 776
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_y [expr {8 * $row_height}]
set utilization_target 0.54
set utilization_range {0.46 0.58}

# M7 RESERVATION
# One third of the M7 tracks is kept for the chip's fronthaul buses: a bundle of 64 tracks in every
# 192, centred in each 12.288 um period from the die's west edge. The die is a whole number of periods
# wide, with the core centred in it on a 0.108 um grid, the common step of sites and M1 tracks.
set m7_pitch 0.064
set m7_offset 0.016
set bundle_period_tracks 192
set bundle_tracks 64
set bundle_period [expr {$bundle_period_tracks * $m7_pitch}]
set bundle_count [expr {int(ceil(($core_width + 4.0) / $bundle_period))}]
set die_width [expr {$bundle_count * $bundle_period}]
set die_height [expr {$core_height + 2 * $core_y}]
set core_x [expr {floor(($die_width - $core_width) / 2 / 0.108) * 0.108}]

# MACROS
set sram_width 16.720
set sram_height 42.000
set pair_channel 10.0
set single_channel 5.0
# name  instance pattern  row  x from the core's west edge  orientation
set sram_slots {
  COV0  u_covariance.u_bank_0.*  north   0.00  MY
  COV1  u_covariance.u_bank_1.*  north  26.72  R0
  COV2  u_covariance.u_bank_2.*  north  48.44  R0
  ERS1A u_estimates.u_rs1_a.*    north  66.16  MY
  ERS1B u_estimates.u_rs1_b.*    north  92.88  R0
  COV3  u_covariance.u_bank_3.*  south   0.00  MY
  COV4  u_covariance.u_bank_4.*  south  26.72  R0
  ERS2A u_estimates.u_rs2_a.*    south  66.16  MY
  ERS2B u_estimates.u_rs2_b.*    south  92.88  R0
}
set macro_row_halo {1.0 0.0}

# PINS
set pin_layer_west_east M4
set pin_layer_north_south M5
set pin_length 0.240

# TAPS
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# POWER
set rail_width 0.018
set m5_strap {0.120 0.072 5.400 0.300}
set m6_strap {0.288 0.096 5.400 0.513}
set m7_strap_width 0.544
set m7_strap_spacing 1.000
set m8_strap {1.600 1.600 21.600 4.000}
set m9_strap {1.600 1.600 24.576 11.000}
set via_cut_pitch {M1_M2 1.08 M6_M7 0.078 M7_M8 0.078 M8_M9 0.114}

# SLICES
# The band between the SRAM rows is cut into 16 bit slices of whole rows, and rows left over are split
# between its two ends. Columns with carries keep the band's rows also east of the SRAMs: spread over the
# full core height, a 34-bit carry and its saturation crossed 199 um and back in one cycle, and the
# half-rate interpolation sum missed by 537 ps after repair_design where a wire-less timing of the same
# netlist met with 116 ps to spare. Storage columns east of the SRAMs, which have no carry, take the
# flanks north and south of the band instead, so that the band's east end is left to the arithmetic:
# slices 0 to 7 lie south of the band and 8 to 15 north of it, each half next to the band.
set slice_count 16
set band_first_row [expr {int(ceil($sram_height / $row_height))}]
set band_rows [expr {int(floor(($core_height - $sram_height) / $row_height)) - $band_first_row}]
set band_slice_rows [expr {$band_rows / $slice_count}]
set band_first_row [expr {$band_first_row + ($band_rows - $slice_count * $band_slice_rows) / 2}]
set flank_slice_rows [expr {min($band_first_row, $core_rows - $band_first_row - $band_rows) / ($slice_count / 2)}]
set flank_south_row [expr {$band_first_row - $slice_count / 2 * $flank_slice_rows}]
set flank_north_row [expr {$band_first_row + $band_rows}]
set band_east 0.0
foreach {slot pattern row offset orientation} $sram_slots {
  set band_east [expr {max($band_east, $offset + $sram_width + [lindex $macro_row_halo 0])}]
}

# PLACEMENT
set place_density 0.62
# Global placement keeps the middle of the band east of the SRAMs below a density of its own, given as
# x0 y0 x1 y1 in um from the core's origin and a percentage. The lane's logic stays beside its fixed
# registers there, while other logic moves to the flanks, which the first full pass left nearly empty.
# West of the SRAMs' east edge there is no flank to take it, and a screen from x = 80 um spread the
# whitening unit's root lookup by 140 ps.
set density_screens [list [list $band_east 60 $core_width 140 45]]
set signal_layers {M2 M7}

# WIRE MODEL
# Resistance (kohm/um) and capacitance (fF/um) of each routing layer, and of the placement estimate
# with its vias, fitted with scripts/fit_layer_rc.py to the extraction of run o1's detailed route.
# The platform's values were 15% low in capacitance over the block, and 40% low on M7, where the free
# tracks between the bundles are full. The platform's via resistances stand, as the fit matched them
# within 5%.
set wire_rc {
  M2 {0.02972 0.1551}
  M3 {0.03128 0.1503}
  M4 {0.01803 0.1691}
  M5 {0.01899 0.2081}
  M6 {0.01187 0.1918}
  M7 {0.01251 0.2432}
}
set signal_wire_rc {0.03557 0.1925}
# Clock wires are estimated on the layers of the tree, M4 and M6 across and M5 upright.
set clock_wire_layers {M4 M5 M6}
