set sdc_mode shift
set core_period 5000
set cfg_period 5000
set constraints_dir [file dirname [info script]]
source $constraints_dir/clocks.tcl

# TEST CONTROLS
# Scan mode is static during any test, so it is held at 1: the reset pins drive the domains' timed reset
# stages directly. scan_en stays free, because an ICG whose test enable is held at 1 passes no clock in
# OpenSTA, and the flops behind the clock gates would go untimed.
set_case_analysis 1 [get_ports scan_mode]

source /opt/signoff/sdc.tcl
source $constraints_dir/ports_stream.tcl
source $constraints_dir/ports_axil.tcl
source $constraints_dir/ports_scan.tcl
