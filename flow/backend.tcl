source flow/common.tcl
source flow/settings_backend.tcl

# STAGE FOLDER
# Stages after placement write to BACKEND_DIR and may read the repair constraints from FLOW_SDC_FILE,
# so trial runs can go elsewhere than the flow's folder.
set backend_dir $build_dir
if {[info exists ::env(BACKEND_DIR)]} {
  set backend_dir $::env(BACKEND_DIR)
}
set report_dir $backend_dir/reports
file mkdir $report_dir
set flow_sdc constraints/uleq_flow.sdc
if {[info exists ::env(FLOW_SDC_FILE)]} {
  set flow_sdc $::env(FLOW_SDC_FILE)
}

# Reads both corners' cell and SRAM views. The SRAM has one view, so it serves both corners.
proc read_corner_views {} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners {*}[dict keys $::timing_corners]
  dict for {corner library_corner} $::timing_corners {
    foreach vt [list $::vt_base $::vt_fast] {
      foreach file [cell_libraries $library_corner $vt] {
        read_liberty -corner $corner $file
      }
    }
    read_liberty -corner $corner [macro_library]
  }
}

# Port delays count from the mean clock arrival at the registers once the tree exists.
proc read_constraints_after_tree {sdc} {
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
}

proc format_ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Setup and hold at every corner, one line each, with the worst paths in the stage's timing report.
proc report_corners {stage} {
  set file $::report_dir/${stage}_timing.txt
  set lines {}
  foreach corner [dict keys $::timing_corners] {
    set scene [sta::find_scene $corner]
    set setup_wns [sta::worst_slack_scene $scene max]
    set setup_tns [sta::total_negative_slack_scene_cmd $scene max]
    set hold_wns [sta::worst_slack_scene $scene min]
    set hold_tns [sta::total_negative_slack_scene_cmd $scene min]
    lappend lines [format "%s %s: setup WNS %s ps, TNS %s ps; hold WNS %s ps, TNS %s ps" $stage $corner \
      [format_ps $setup_wns] [format_ps $setup_tns] [format_ps $hold_wns] [format_ps $hold_tns]]
  }
  report_checks -path_delay max -scenes [dict keys $::timing_corners] -group_path_count 5 \
    -fields {slew capacitance fanout} -format full_clock_expanded > $file
  report_checks -path_delay min -scenes [dict keys $::timing_corners] -group_path_count 5 \
    -format full_clock_expanded >> $file
  set stream [open $file a]
  foreach line $lines {
    puts $line
    puts $stream $line
  }
  close $stream
}

# Insertion delay and skew of every clock at every corner, at the registers. report_clock_skew fails
# when given -clocks, so it covers every clock.
proc report_clocks {stage} {
  set file $::report_dir/${stage}_clocks.txt
  set stream [open $file w]
  foreach clock {clk_core clk_cfg} {
    foreach corner [dict keys $::timing_corners] {
      set line [format "%s %s %s: mean insertion %.1f ps" $stage $clock $corner [mean_clock_arrival $clock $corner]]
      puts $line
      puts $stream $line
    }
  }
  close $stream
  foreach corner [dict keys $::timing_corners] {
    report_clock_latency -clocks [get_clocks {clk_core clk_cfg}] -scenes $corner >> $file
    report_clock_skew -setup -scenes $corner >> $file
    report_clock_skew -hold -scenes $corner >> $file
  }
}

# Slew, capacitance and fanout limits, counted.
proc report_limits {stage} {
  set file $::report_dir/${stage}_limits.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set line [format "%s: %d slew, %d capacitance, %d fanout violations" $stage \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
  puts $line
  set stream [open $file a]
  puts $stream $line
  close $stream
}

# Extracts the loaded database into a SPEF file.
proc extract_to {spef} {
  dict for {layer resistance} $::upper_layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::extraction_rules
  write_spef $spef
}

# Setup and hold at every corner and the limit violations, for the summary table.
proc eco_figures {} {
  set figures {}
  foreach corner [dict keys $::timing_corners] {
    set scene [sta::find_scene $corner]
    lappend figures "$corner setup WNS (ps)" [format_ps [sta::worst_slack_scene $scene max]]
    lappend figures "$corner setup TNS (ps)" [format_ps [sta::total_negative_slack_scene_cmd $scene max]]
    lappend figures "$corner hold WNS (ps)" [format_ps [sta::worst_slack_scene $scene min]]
    lappend figures "$corner hold TNS (ps)" [format_ps [sta::total_negative_slack_scene_cmd $scene min]]
    lappend figures "$corner clk_cfg-clk_core (ps)" \
      [format %+.1f [expr {[mean_clock_arrival clk_cfg $corner] - [mean_clock_arrival clk_core $corner]}]]
  }
  lappend figures "slew violations" [sta::max_slew_violation_count]
  lappend figures "capacitance violations" [sta::max_capacitance_violation_count]
  lappend figures "fanout violations" [sta::max_fanout_violation_count]
  return $figures
}
