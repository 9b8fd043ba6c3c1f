set sdc_mode func
set core_period 941
set cfg_period 1882
set constraints_dir [file dirname [info script]]
source $constraints_dir/clocks.tcl

# TEST CONTROLS
# Functional mode holds both test controls low: scan_mode selects the reset synchronizers' own stages,
# and scan_en the functional data of every scan flop and the units' enables at the clock gates.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl
source $constraints_dir/ports_stream.tcl
source $constraints_dir/ports_axil.tcl
source $constraints_dir/ports_scan.tcl
