source flow/backend.tcl

read_physical_views
read_corner_views
read_db $backend_dir/8_eco2.odb
read_constraints_after_tree constraints/uleq_func.sdc
set block [ord::get_db_block]
global_connect
check_supplies

# DATABASE, DEF AND NETLIST
# Both are written before extraction, which drops the router's patches.
write_db $backend_dir/9_final.odb
write_def $backend_dir/9_final.def
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $backend_dir/9_final.v

# EXTRACTION
dict for {layer resistance} $upper_layer_resistance {
  set_layer_rc -layer $layer -resistance $resistance
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $extraction_rules
write_spef $backend_dir/9_final.spef
foreach corner [dict keys $timing_corners] {
  read_spef -corner $corner $backend_dir/9_final.spef
}

# REPORTS
report_corners 9_final
report_clocks 9_final
report_limits 9_final
count_cells 9_final
report_design_area
report_power -scene $balance_corner > $report_dir/9_final_power.txt
