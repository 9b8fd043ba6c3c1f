set design uleq
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM
set build_dir build/flow

# SYNTHESIS
set clock_period 941
set vt_base L
set vt_fast SL
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.898

# FLOORPLAN
# The core is sized for 54% utilization. Its height is fixed by the two SRAM rows and the lane's band
# between them, and must stay a multiple of 8 rows (2.16 um), which is also a multiple of the M4 pitch, so
# that SRAMs flush with both core edges have their pins on M4 tracks.
set site asap7sc7p5t
set site_width 0.054
set row_height 0.270
set core_width 203.904
set core_height 157.680
set core_x 2.484
set core_y 2.160
set utilization_target 0.54
set utilization_range {0.46 0.58}

# MACROS
set sram_master fakeram_256x64
set sram_width 16.720
set sram_height 42.000
set pair_channel 10.0
set single_channel 5.0
set blank_gap 1.0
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

# M7 RESERVATION
# One third of the M7 tracks is kept for the chip's fronthaul buses: a bundle of 64 tracks in every
# 192, centred in each 12.288 um period from the die's west edge. The die is 17 periods wide.
set m7_pitch 0.064
set m7_offset 0.016
set bundle_period_tracks 192
set bundle_tracks 64
set bundle_count 17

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
set via_cut_pitch {M6_M7 0.078 M7_M8 0.078 M8_M9 0.114}

# SLICES
# The band between the SRAM rows has 272 rows from row 156, 17 for each of 16 bit slices. East of the
# SRAMs a slice has 36 rows, from row 4 of 584.
set slice_count 16
set band_first_row 156
set band_slice_rows 17
set full_first_row 4
set full_slice_rows 36

# PLACEMENT
set place_density 0.62
set signal_layers {M2 M7}
