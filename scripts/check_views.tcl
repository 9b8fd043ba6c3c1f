source flow/settings.tcl
source flow/libraries.tcl
set views [expr {[info exists ::env(CHECK_VIEWS)] ? $::env(CHECK_VIEWS) : "build/views"}]
set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks/views"}]
file mkdir $work

# TARGETS
# The floorplan's pin edges and layers, supplies on the top power layer, and obstructions on every
# layer that the block's signals and power use.
set pin_rules {
  s_axis_*  west   M4
  m_axis_*  east   M4
  s_axil_*  north  M5
  clk_*     north  M5
  rst_*     north  M5
  scan_*    south  M5
}
set supply_pins {VDD POWER VSS GROUND}
set supply_layer M9
set used_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set clock_pins {clk_core clk_cfg}
set model_corners {ss SS ff FF}
set probes {
  s_axis  input   {s_axis_tdata s_axis_tvalid s_axis_tlast}
  m_axis  output  {m_axis_tdata m_axis_tvalid m_axis_tlast}
  s_axil  input   {s_axil_awaddr s_axil_awvalid s_axil_wdata s_axil_wstrb s_axil_wvalid s_axil_bready
                   s_axil_araddr s_axil_arvalid s_axil_rready}
}
# The models are the block's own timing in tables, so a model arc differs from the block's only by the
# port net's wire, which the model keeps as a pin capacitance, by interpolation in its load tables and
# by rounding: a few picoseconds at most. 5 ps, or 2% of a longer arc, is small against every port
# budget (376 ps and more); a larger gap means that the model was not written from this netlist and
# SPEF, or at another corner.
set tolerance_ps 5.0
set tolerance_share 0.02

# MODEL TIMING
# One session links one design, so the check runs this script again in OpenSTA to time the Liberty
# models as the chip will: the block is one cell in a wrapper, with ideal clocks at its pins and the
# SDC's driving cell and load.
# For an input the arc is the setup at the model's pin, counted from the input delay, and for an
# output the arrival at the port. One line per port and corner goes back to the check.
if {[info exists ::env(CHECK_VIEWS_MODEL)]} {
  define_corners {*}[dict keys $model_corners]
  dict for {corner library_corner} $model_corners {
    read_liberty -corner $corner $views/uleq_$corner.lib
    read_liberty -corner $corner [lindex [cell_libraries $library_corner $vt_base] 3]
  }
  read_verilog $work/model_top.v
  link_design uleq_model
  create_clock -name clk_core -period $::env(CHECK_CORE_PERIOD) [get_ports clk_core]
  create_clock -name clk_cfg -period $::env(CHECK_CFG_PERIOD) [get_ports clk_cfg]
  set_propagated_clock [all_clocks]
  set data_inputs [lsearch -all -inline -not -glob [lmap port [all_inputs] {get_full_name $port}] clk_*]
  set_driving_cell -lib_cell $::env(CHECK_DRIVER) -pin Y [get_ports $data_inputs]
  set_load $::env(CHECK_LOAD) [concat [all_outputs] [get_ports $data_inputs]]
  foreach {interface direction buses} $probes {
    set clock [expr {$interface eq "s_axil" ? "clk_cfg" : "clk_core"}]
    set ports [get_ports [lmap bus $buses {expr {"$bus*"}}]]
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock $ports
    } else {
      set_output_delay 0 -clock $clock $ports
    }
  }
  foreach {interface direction buses} $probes {
    foreach corner [dict keys $model_corners] {
      foreach port [get_ports [lmap bus $buses {expr {"$bus*"}}]] {
        set name [get_full_name $port]
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        set ends [find_timing_paths $side $port -path_delay max -scenes $corner -group_path_count 1]
        if {[llength $ends] == 0} continue
        set end [lindex $ends 0]
        set points [get_property $end points]
        if {$direction eq "input"} {
          set period [get_property [get_property $end endpoint_clock] period]
          set value [expr {$period - [get_property $end slack] - [get_property [lindex $points 0] arrival]}]
        } else {
          set value [get_property [lindex $points end] arrival]
        }
        puts "model $interface $corner $name $value"
        report_checks $side $port -path_delay max -scenes $corner -format full_clock_expanded >> $work/model_paths.txt
      }
    }
  }
  exit
}

set findings 0
proc finding {message} {
  incr ::findings
  puts "FAIL $message"
}

# VIEWS PRESENT
set view_files {uleq.gds uleq.lef uleq_ss.lib uleq_ff.lib uleq.v uleq.spef uleq_func.sdc uleq_shift.sdc
  slices.tcl slice_rules.tcl slice_sites.txt}
foreach file $view_files {
  if {![file isfile $views/$file] || [file size $views/$file] == 0} {
    finding "$views/$file is missing or empty"
  }
}
proc present {file} {
  return [expr {[file isfile $::views/$file] && [file size $::views/$file] > 0}]
}
if {[present uleq.gds]} {
  set stream [open $views/uleq.gds rb]
  binary scan [read $stream 4] H8 header
  close $stream
  if {$header ne "00060002"} {
    finding "uleq.gds does not begin with a GDSII header"
  }
}

# NETLIST PORTS
# name -> {direction width}, from the module header of the scan-inserted netlist
set netlist_ports {}
if {[present uleq.v]} {
  set stream [open $views/uleq.v r]
  set in_module 0
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*module\s+(\S+)} $line -> module]} {
      set in_module [expr {$module eq "uleq"}]
    } elseif {$in_module && [regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
      set width [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
      if {$msb ne "" && min($msb, $lsb) != 0} {
        finding "netlist port $name is \[$msb:$lsb\], not counted from bit 0"
      }
      dict set netlist_ports $name [list $direction $width]
    } elseif {$in_module && [dict size $netlist_ports] > 0 && [regexp {^\s*(wire|\S+\s+\S+\s*\()} $line]} {
      break
    }
  }
  close $stream
  if {[dict size $netlist_ports] == 0} {
    finding "uleq.v has no ports of module uleq"
  }
}
puts "netlist: [dict size $netlist_ports] ports"

proc bus_base {name} {
  regsub {\[\d+\]$} $name {} base
  return $base
}

# BLOCK TIMING
# The netlist on its own SPEF, under the hand-off SDC, gives the same two figures. write_timing_model
# leaves clock uncertainty and derates out of the models' arcs, so they are left out here as well, and
# the derated figure is printed beside them. The clock ports lose their driving cell, as in the session
# that wrote the models.
set core_period ""
set cfg_period ""
set driver ""
set load ""
if {[present uleq_func.sdc]} {
  set stream [open $views/uleq_func.sdc r]
  set sdc [read $stream]
  close $stream
  regexp {create_clock -name clk_core -period ([0-9.]+)} $sdc -> core_period
  regexp {create_clock -name clk_cfg -period ([0-9.]+)} $sdc -> cfg_period
  regexp {set_driving_cell -lib_cell (\S+) -pin \{?Y\}?[^\n]*s_axis_tvalid} $sdc -> driver
  regexp {set_load -pin_load ([0-9.]+) \[get_ports \{m_axis_tvalid\}\]} $sdc -> load
  foreach {item value} [list "clk_core period" $core_period "clk_cfg period" $cfg_period \
    "s_axis_tvalid driving cell" $driver "m_axis_tvalid load" $load] {
    if {$value eq ""} {
      finding "uleq_func.sdc gives no $item"
    }
  }
}
set corners_defined 0
set timing_ready [expr {[present uleq.v] && [present uleq.spef] && [present uleq_func.sdc] && $core_period ne ""
  && $cfg_period ne "" && $driver ne "" && $load ne ""}]
if {$timing_ready} {
  set derates {}
  set stream [open $work/block.sdc w]
  foreach line [split $sdc "\n"] {
    if {[regexp {^set_timing_derate} $line]} {
      lappend derates $line
    } elseif {![regexp {^set_clock_uncertainty|^set_driving_cell .*\[get_ports \{clk_(core|cfg)\}\]} $line]} {
      puts $stream $line
    }
  }
  close $stream

  read_lef [technology_lef]
  read_lef [cell_lef $vt_base]
  read_lef [cell_lef $vt_fast]
  read_lef [macro_lef]
  source $platform_dir/liberty_suppressions.tcl
  define_corners {*}[dict keys $model_corners]
  set corners_defined 1
  dict for {corner library_corner} $model_corners {
    foreach vt [list $vt_base $vt_fast] {
      foreach file [cell_libraries $library_corner $vt] {
        read_liberty -corner $corner $file
      }
    }
    read_liberty -corner $corner [macro_library]
  }
  if {[catch {
    read_verilog $views/uleq.v
    link_design uleq
    foreach corner [dict keys $model_corners] {
      read_spef -corner $corner $views/uleq.spef
    }
    read_sdc $work/block.sdc
  } message]} {
    finding "the block cannot be timed from uleq.v, uleq.spef and uleq_func.sdc: $message"
    set timing_ready 0
  }
}
proc block_arc {direction name corner} {
  set port [get_ports $name]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  set ends [find_timing_paths $side $port -path_delay max -scenes $corner -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  set end [lindex $ends 0]
  set points [get_property $end points]
  if {$direction eq "input"} {
    set period [get_property [get_property $end endpoint_clock] period]
    set value [expr {$period - [get_property $end slack] - [get_property [lindex $points 0] arrival]}]
  } else {
    set value [get_property [lindex $points end] arrival]
  }
  report_checks $side $port -path_delay max -scenes $corner -format full_clock_expanded >> $::work/block_paths.txt
  return $value
}

# ABSTRACT
set dbu 1000
set master ""
if {[present uleq.lef]} {
  if {!$timing_ready} {
    read_lef [technology_lef]
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  if {[catch {read_lef -library $views/uleq.lef} message]} {
    finding "uleq.lef cannot be read: $message"
  } else {
    foreach library [[ord::get_db] getLibs] {
      set found [$library findMaster uleq]
      if {$found ne "NULL"} {
        set master $found
      }
    }
    if {$master eq ""} {
      finding "uleq.lef has no macro uleq"
    }
  }
}
proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

if {$master ne ""} {
  set width [$master getWidth]
  set height [$master getHeight]
  if {abs($width - round($die_width * $dbu)) > 1 || abs($height - round($die_height * $dbu)) > 1} {
    finding "LEF outline is [um $width] x [um $height] um, not the die of $die_width x $die_height um"
  }

  # M7 bundles, from the die's west edge
  set bundles {}
  set period [expr {round($bundle_period * $dbu)}]
  if {$width % $period != 0} {
    finding "LEF width [um $width] um is not a whole number of [um $period] um bundle periods"
  }
  for {set bundle 0} {$bundle < $width / $period} {incr bundle} {
    set first_track [expr {$bundle * $bundle_period_tracks + ($bundle_period_tracks - $bundle_tracks) / 2}]
    set x0 [expr {round(($m7_offset + ($first_track - 0.5) * $m7_pitch) * $dbu)}]
    lappend bundles [list $x0 [expr {$x0 + round($bundle_tracks * $m7_pitch * $dbu)}]]
  }
  proc bundle_of {x0 x1} {
    set index 0
    foreach bundle $::bundles {
      if {$x0 < [lindex $bundle 1] && [lindex $bundle 0] < $x1} {
        return $index
      }
      incr index
    }
    return -1
  }

  # pins
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes $box
      }
    }
    if {[llength $boxes] == 0} {
      finding "LEF pin $name has no shape"
      continue
    }
    if {[dict exists $supply_pins $name]} {
      if {[$mterm getSigType] ne [dict get $supply_pins $name]} {
        finding "LEF pin $name is [$mterm getSigType], not [dict get $supply_pins $name]"
      }
      foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        if {$layer ne $supply_layer} {
          finding "LEF supply pin $name has a shape on $layer, not only on $supply_layer"
          break
        }
      }
      continue
    }
    dict set lef_pins $name [string tolower [$mterm getIoType]]
    set rule ""
    foreach {pattern edge layer} $pin_rules {
      if {[string match $pattern $name]} {
        set rule [list $edge $layer]
        break
      }
    }
    if {$rule eq ""} {
      finding "LEF pin $name has no edge in the floorplan"
      continue
    }
    lassign $rule edge layer
    set edges {}
    set layers {}
    foreach box $boxes {
      lappend layers [[$box getTechLayer] getName]
      if {[$box xMin] <= 0} { lappend edges west }
      if {[$box xMax] >= $width} { lappend edges east }
      if {[$box yMin] <= 0} { lappend edges south }
      if {[$box yMax] >= $height} { lappend edges north }
    }
    set edges [lsort -unique $edges]
    set layers [lsort -unique $layers]
    if {$edges ne [list $edge]} {
      finding "LEF pin $name is on the [expr {$edges eq "" ? "no" : [join $edges " and "]}] edge, not $edge"
    }
    if {$layers ne [list $layer]} {
      finding "LEF pin $name is on [join $layers " and "], not $layer"
    }
    foreach box $boxes {
      if {[[$box getTechLayer] getName] eq "M7" && [set bundle [bundle_of [$box xMin] [$box xMax]]] >= 0} {
        finding "LEF pin $name has an M7 shape in bundle $bundle, x [um [$box xMin]] to [um [$box xMax]] um"
      }
    }
  }
  foreach {name use} $supply_pins {
    if {[$master findMTerm $name] eq "NULL"} {
      finding "LEF has no supply pin $name"
    }
  }

  # obstructions
  set obstructed {}
  set intrusions 0
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict incr obstructed $layer
    if {$layer eq "M7" && [set bundle [bundle_of [$box xMin] [$box xMax]]] >= 0} {
      incr intrusions
      if {$intrusions <= 10} {
        finding "LEF obstruction on M7 in bundle $bundle, x [um [$box xMin]] to [um [$box xMax]] um, y [um [$box yMin]] to [um [$box yMax]] um"
      }
    }
  }
  if {$intrusions > 10} {
    finding "... and [expr {$intrusions - 10}] more M7 obstructions in the bundles"
  }
  foreach layer $used_layers {
    if {![dict exists $obstructed $layer]} {
      finding "LEF has no obstruction on $layer"
    }
  }
  puts "abstract: [dict size $lef_pins] signal pins, [llength $bundles] M7 bundles, obstructions on\
    [join [lmap layer $used_layers {expr {[dict exists $obstructed $layer] ? "$layer [dict get $obstructed $layer]" : "$layer 0"}}] ", "]"

  # against the netlist
  set lef_buses {}
  dict for {name direction} $lef_pins {
    dict lappend lef_buses [bus_base $name] $direction
  }
  dict for {name port} $netlist_ports {
    lassign $port direction width
    if {![dict exists $lef_buses $name]} {
      finding "netlist port $name has no LEF pin"
      continue
    }
    set directions [lsort -unique [dict get $lef_buses $name]]
    if {[llength [dict get $lef_buses $name]] != $width} {
      finding "netlist port $name has $width bits, the LEF [llength [dict get $lef_buses $name]]"
    }
    if {$directions ne [list $direction]} {
      finding "netlist port $name is an $direction, the LEF pin [join $directions " and "]"
    }
  }
  dict for {name directions} $lef_buses {
    if {![dict exists $netlist_ports $name]} {
      finding "LEF pin $name is not a port of the netlist"
    }
  }
}

# TIMING MODELS
foreach {corner library_corner} $model_corners {
  set file uleq_$corner.lib
  if {![present $file]} continue
  set before [sta::find_liberty uleq_$corner]
  if {[catch {read_liberty {*}[expr {$corners_defined ? "-corner $corner" : ""}] $views/$file} message]} {
    finding "$file cannot be read: $message"
    continue
  }
  set library [sta::find_liberty uleq_$corner]
  if {$library eq "NULL" || $library eq $before} {
    finding "$file holds no library uleq_$corner"
    continue
  }
  set cell [$library find_liberty_cell uleq]
  if {$cell eq "NULL"} {
    finding "$file has no cell uleq"
    continue
  }
  set model_ports {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    set width 1
    if {[$port is_bus]} {
      set width 0
      set members [$port member_iterator]
      while {[$members has_next]} {
        $members next
        incr width
      }
      $members finish
    }
    dict set model_ports [get_name $port] [list [get_property $port direction] $width [get_property $port is_clock]]
  }
  $iterator finish
  dict for {name port} $netlist_ports {
    lassign $port direction width
    if {![dict exists $model_ports $name]} {
      finding "netlist port $name is not in $file"
      continue
    }
    lassign [dict get $model_ports $name] model_direction model_width
    if {$model_direction ne $direction} {
      finding "netlist port $name is an $direction, in $file an $model_direction"
    }
    if {$model_width != $width} {
      finding "netlist port $name has $width bits, in $file $model_width"
    }
  }
  dict for {name port} $model_ports {
    if {![dict exists $netlist_ports $name] && ![dict exists $supply_pins $name]} {
      finding "$file has a pin $name that the netlist lacks"
    }
  }
  foreach clock $clock_pins {
    if {![dict exists $model_ports $clock] || ![lindex [dict get $model_ports $clock] 2]} {
      finding "$file has no clock pin $clock"
    }
  }
}

# MODELS AGAINST THE BLOCK
set models_present [expr {[present uleq_ss.lib] && [present uleq_ff.lib]}]
if {$timing_ready && $models_present && [dict size $netlist_ports] > 0} {
  set stream [open $work/model_top.v w]
  puts $stream "module uleq_model ([join [dict keys $netlist_ports] {, }]);"
  dict for {name port} $netlist_ports {
    lassign $port direction width
    puts $stream "  $direction [expr {$width > 1 ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
  }
  puts $stream "  uleq u_block ([join [lmap name [dict keys $netlist_ports] {expr {".$name\($name\)"}}] {, }]);"
  puts $stream "endmodule"
  close $stream

  set model {}
  if {[catch {exec env CHECK_VIEWS_MODEL=1 CHECK_VIEWS=$views CHECK_WORK=$work CHECK_CORE_PERIOD=$core_period \
      CHECK_CFG_PERIOD=$cfg_period CHECK_DRIVER=$driver CHECK_LOAD=$load \
      sta -no_init -no_splash -exit [info script] 2>@1} output]} {
    finding "the models cannot be timed in OpenSTA: [lindex [split [string trim $output] "\n"] end]"
  }
  foreach line [split $output "\n"] {
    if {[regexp {^model (\S+) (\S+) (\S+) (\S+)$} $line -> interface corner name value]} {
      dict set model $interface $corner $name $value
    }
  }

  # the worst port of each interface in the model
  set compared {}
  foreach {interface direction buses} $probes {
    foreach corner [dict keys $model_corners] {
      if {![dict exists $model $interface $corner]} {
        finding "the $corner model has no timed $interface port"
        continue
      }
      set worst ""
      dict for {name value} [dict get $model $interface $corner] {
        if {$worst eq "" || $value > [dict get $model $interface $corner $worst]} {
          set worst $name
        }
      }
      set block_value [block_arc $direction $worst $corner]
      if {$block_value eq ""} {
        finding "$worst is timed in the $corner model but has no timed path in the block"
        continue
      }
      lappend compared [list $direction $worst $corner [dict get $model $interface $corner $worst] $block_value]
    }
  }

  foreach line $derates {
    eval $line
  }
  foreach item $compared {
    lassign $item direction name corner model_value block_value
    set derated [block_arc $direction $name $corner]
    set gap [expr {$model_value - $block_value}]
    set allowed [expr {max($tolerance_ps, $tolerance_share * abs($block_value))}]
    set line [format "%s %s at %s: model %.1f ps, block %.1f ps, %+.1f ps (%.1f ps with the block's derates)" $name \
      [expr {$direction eq "input" ? "setup" : "clock to output"}] $corner $model_value $block_value $gap $derated]
    if {abs($gap) > $allowed} {
      finding "$line, beyond [format %.1f $allowed] ps"
    } else {
      puts $line
    }
  }
} elseif {!$timing_ready || !$models_present} {
  finding "the models were not compared with the block's timing, for want of the views above"
}

# VERDICT
if {$findings > 0} {
  puts "views check: FAIL, $findings findings in $views"
  exit 1
}
puts "views check: PASS, $views"
