set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "build/flow/6_cts.odb"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
foreach file [list $database $spef] {
  if {$file ne "" && ![file isfile $file]} {
    error "$file does not exist"
  }
}
source flow/backend.tcl

# TARGETS
# Each tree's skew must fit the window that sign-off allows port registers around their tree's mean
# (5% of the period or 30 ps either side), taken at clk_core's period for both trees, since clk_cfg's
# registers exchange data with clk_core's every clk_core cycle. The trees' means must agree to within
# half a buffer of clk_cfg's root chain, the step in which the clock tree stage balances them.
set corners {ss ff}
set clocks {clk_core clk_cfg}
set port_share 0.05
set port_floor 30.0
set delay_pattern clk_cfg_delay_*

foreach corner $corners {
  if {![dict exists $timing_corners $corner]} {
    error "flow/settings_backend.tcl defines no corner $corner"
  }
}

set findings {}
proc finding {message} {
  lappend ::findings $message
  puts "FAIL $message"
}
proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

read_physical_views
read_corner_views
read_db $database
set block [ord::get_db_block]

# BUILT TREES
# Before the tree every register's clock pin sits on the port's own net.
foreach clock $clocks {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    error "no port $clock with a net"
  }
  set loads 0
  foreach iterm [[$port getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
      error "$clock has no built tree: [[$iterm getInst] getName] is clocked straight from the port"
    }
  }
  if {$loads == 0} {
    error "the net of port $clock drives nothing"
  }
}

# TIMING
foreach corner $corners {
  if {[sta::find_scene $corner] eq "NULL"} {
    error "no timing corner $corner in the session"
  }
}
set_wire_parasitics
read_constraints_after_tree $flow_sdc
if {$spef ne ""} {
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
  set parasitics $spef
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
puts "clock check: $database, parasitics $parasitics"

# INSERTION DELAY
# A register's latency is that of the edge it samples on, midway between early and late, as sign-off
# takes it for the mean arrival.
set latencies [::clock_arrival::latencies {}]
set statistics {}
set sram_lines {}
foreach clock $clocks {
  if {![dict exists $latencies $clock] || [dict size [dict get $latencies $clock]] == 0} {
    error "$clock reaches no register"
  }
  set pins [dict get $latencies $clock]
  foreach corner $corners {
    set values {}
    set sram_values {}
    set earliest ""
    set latest ""
    dict for {pin times} $pins {
      set name [sta::get_full_name $pin]
      if {![dict exists $times $corner]} {
        error "$name has no $clock latency at $corner"
      }
      set time [ps [dict get $times $corner]]
      lappend values $time
      if {$earliest eq "" || $time < [lindex $earliest 1]} {
        set earliest [list $name $time]
      }
      if {$latest eq "" || $time > [lindex $latest 1]} {
        set latest [list $name $time]
      }
      if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
        lappend sram_values $time
        dict set sram_lines $name $corner $time
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
    dict set statistics $clock $corner [dict create mean $mean skew $skew]
    puts [format "%s %s: %d flops and %d SRAMs, insertion min %.1f, mean %.1f, max %.1f ps, skew %.1f ps" \
      $clock $corner [expr {[llength $values] - [llength $sram_values]}] [llength $sram_values] \
      [lindex $earliest 1] $mean [lindex $latest 1] $skew]
    puts [format "  earliest %s %.1f ps, latest %s %.1f ps" {*}$earliest {*}$latest]
    if {[llength $sram_values] > 0} {
      puts [format "  SRAM clock pins: min %.1f, mean %.1f, max %.1f ps" [tcl::mathfunc::min {*}$sram_values] \
        [expr {[tcl::mathop::+ {*}$sram_values] / [llength $sram_values]}] [tcl::mathfunc::max {*}$sram_values]]
    }
  }
}
puts "SRAM clock pins ([join $corners {, }], ps):"
dict for {name times} $sram_lines {
  puts [format "  %-40s %s" $name [join [lmap corner $corners {format %.1f [dict get $times $corner]}] "  "]]
}

# ROOT DELAY BUFFERS
# One buffer's delay is taken pin to pin with its wire, over the chain in the database, at each corner.
set chain {}
foreach inst [$block getInsts] {
  if {[string match $delay_pattern [$inst getName]] && [[$inst getMaster] getName] eq $cfg_delay_buffer} {
    lappend chain [$inst getName]
  }
}
if {[llength $chain] == 0} {
  error "clk_cfg has no root delay buffers ($delay_pattern, $cfg_delay_buffer) to set the balance bound"
}
proc arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  if {![dict exists $times clk_cfg $corner]} {
    error "$pin has no clk_cfg arrival at $corner"
  }
  return [ps [dict get $times clk_cfg $corner]]
}
set bounds {}
foreach corner $corners {
  set first [tcl::mathfunc::min {*}[lmap name $chain {arrival $name/A $corner}]]
  set last [tcl::mathfunc::max {*}[lmap name $chain {arrival $name/Y $corner}]]
  set step [expr {($last - $first) / [llength $chain]}]
  dict set bounds $corner [expr {$step / 2}]
  puts [format "clk_cfg root chain %s: %d buffers, %.1f ps, %.1f ps a buffer" $corner [llength $chain] \
    [expr {$last - $first}] $step]
}

# BUDGETS
set core_period [ps [[sta::find_clock clk_core] period]]
set skew_budget [expr {2 * max($port_share * $core_period, $port_floor)}]
puts [format "skew budget %.1f ps for both trees" $skew_budget]
foreach corner $corners {
  set core_mean [dict get $statistics clk_core $corner mean]
  set cfg_mean [dict get $statistics clk_cfg $corner mean]
  set gap [expr {$cfg_mean - $core_mean}]
  set bound [dict get $bounds $corner]
  puts [format "balance %s: clk_cfg mean %.1f ps, clk_core mean %.1f ps, %+.1f ps, bound %.1f ps" $corner \
    $cfg_mean $core_mean $gap $bound]
  if {abs($gap) > $bound} {
    finding [format "clk_cfg mean insertion at %s is %+.1f ps from clk_core's, beyond half a delay buffer (%.1f ps)" \
      $corner $gap $bound]
  }
  foreach clock $clocks {
    set skew [dict get $statistics $clock $corner skew]
    if {$skew > $skew_budget} {
      finding [format "%s skew at %s is %.1f ps, above the budget of %.1f ps" $clock $corner $skew $skew_budget]
    }
  }
}

# VERDICT
if {[llength $findings] > 0} {
  puts "clock check: FAIL, [llength $findings] findings in $database"
  exit 1
}
puts "clock check: PASS, $database"
