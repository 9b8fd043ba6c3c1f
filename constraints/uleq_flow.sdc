set sdc_mode flow
set core_period 941
set cfg_period 1882
set constraints_dir [file dirname [info script]]
source $constraints_dir/clocks.tcl

# Both test controls stay free, so repair sees the functional paths, the reset bypass and the shift
# paths behind the clock gates at once, at the functional periods.
source /opt/signoff/sdc.tcl
source $constraints_dir/ports_stream.tcl
source $constraints_dir/ports_axil.tcl
source $constraints_dir/ports_scan.tcl
