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

# The flow's design repair splits a net of more loads. After run w's ECO, a net from one buffer to the
# test enables of 110 clock gate copies over 14 x 37 um read 36 ps of wire delay on the placement
# estimate and 123 ps on its route's extraction, and its far pins 370 ps of slew against the 320 ps
# limit; before that ECO, the enables of the normaliser's gate copies broke the limit the same way. Only
# the flow's constraints carry this limit.
set_max_fanout 64 [current_design]
