source flow/settings.tcl
source flow/libraries.tcl

set report_dir $build_dir/reports
file mkdir $report_dir

proc fail {message} {
  utl::error FLW 1 $message
}

proc read_physical_views {} {
  read_lef [technology_lef]
  read_lef [cell_lef $::vt_base]
  read_lef [cell_lef $::vt_fast]
  read_lef [macro_lef]
}

# Setup is timed at SS alone until the clock tree exists.
proc read_timing_views {} {
  source $::platform_dir/liberty_suppressions.tcl
  foreach vt [list $::vt_base $::vt_fast] {
    foreach file [cell_libraries SS $vt] {
      read_liberty $file
    }
  }
  read_liberty [macro_library]
}

# The flow stops on any SDC warning, since each one is a name that matched nothing or a command that did
# not apply, and on any endpoint or input left without a constraint. The resets alone have no input
# delay: they are bounded by set_max_delay instead.
proc read_constraints {sdc} {
  tee -variable messages [list read_sdc $sdc]
  if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $messages line]} {
    fail "$sdc: $line"
  }
}

proc check_constraints {} {
  tee -variable messages {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks}
  set findings {}
  foreach line [split $messages "\n"] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^Warning: There are [0-9]+ input ports missing set_input_delay} $line] || $line in $::asynchronous_inputs} continue
    lappend findings $line
  }
  if {[llength $findings] > 0} {
    puts $messages
    fail "the constraints leave parts of the design unconstrained: [lrange $findings 0 5]"
  }
}

# Every supply pin of every instance must sit on a supply net.
proc check_supplies {} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $loose] > 0} {
    fail "[llength $loose] supply pins are not connected, such as [lrange $loose 0 4]"
  }
}

proc set_wire_parasitics {} {
  source $::platform_dir/setRC.tcl
  dict for {layer rc} $::wire_rc {
    set_layer_rc -layer $layer -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
  }
  set_wire_rc -signal -resistance [lindex $::signal_wire_rc 0] -capacitance [lindex $::signal_wire_rc 1]
  # The clock nets are estimated on the tree's layers, not at the signals' average.
  set_wire_rc -clock -layers $::clock_wire_layers
}

proc report_setup {stage} {
  set file $::report_dir/${stage}_timing.txt
  report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -format full_clock_expanded > $file
  set wns [sta::worst_slack_cmd max]
  set tns [sta::total_negative_slack_cmd max]
  set line [format "%s: WNS %.1f ps, TNS %.1f ps" $stage [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
  puts $line
  set stream [open $file a]
  puts $stream $line
  close $stream
}

proc count_cells {stage} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  set fast 0
  set flops 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set area [expr {$area + [$master getArea] / 1e6}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr fast }
    if {[regexp {^(DFF|SDF)} [$master getName]]} { incr flops }
  }
  set line [format "%s: %d cells, %.1f um2, %d flops, SLVT %.1f%%" $stage $cells $area $flops [expr {100.0 * $fast / max($cells, 1)}]]
  puts $line
  set stream [open $::report_dir/${stage}_cells.txt w]
  puts $stream $line
  close $stream
}
