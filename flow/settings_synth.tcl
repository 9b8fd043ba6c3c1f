set design uleq
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir $platform_dir/lib/NLDM
set build_dir build/flow
set sram_master fakeram_256x64

# SYNTHESIS
set clock_period 941
set vt_base L
set vt_fast SL
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load 3.898

