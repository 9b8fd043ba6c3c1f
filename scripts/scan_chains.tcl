# BUFFERS AND INVERTERS
# Repair, the clock tree and hold fixing may put these on a chain or a clock net. Anything else found
# there is an error.
proc scan_repeater_kind {master_name} {
  if {[regexp {^(BUF|HB|CKBUF)} $master_name]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $master_name]} {
    return inverter
  }
  return ""
}

proc scan_flop {inst} {
  return [expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}]
}

# Clock and enable nets have thousands of pins, so each net's driver is looked up once.
set scan_drivers [dict create]
proc scan_net_driver {net} {
  set id [$net getId]
  if {[dict exists $::scan_drivers $id]} {
    return [dict get $::scan_drivers $id]
  }
  set driver [list none ""]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [list port [$bterm getName]]
    }
  }
  if {[lindex $driver 0] eq "none"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [list pin $iterm]
        break
      }
    }
  }
  dict set ::scan_drivers $id $driver
  return $driver
}

# Follows a net back through buffers, inverters and clock gates to an input port. Returns the port and
# the number of inverters passed, or an empty port where another cell or no driver comes first.
proc scan_net_source {net {through_gates 1}} {
  set inverters 0
  for {set depth 0} {$depth < 1000} {incr depth} {
    lassign [scan_net_driver $net] kind driver
    if {$kind eq "port"} {
      return [list $driver $inverters]
    }
    if {$kind eq "none"} {
      return [list "" $inverters]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    set repeater [scan_repeater_kind $master_name]
    if {$repeater ne ""} {
      set input [$inst findITerm A]
      if {$repeater eq "inverter"} {
        incr inverters
      }
    } elseif {$through_gates && [string match ICG* $master_name]} {
      set input [$inst findITerm CLK]
    } else {
      return [list "" $inverters]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list "" $inverters]
    }
    set net [$input getNet]
  }
  return [list "" $inverters]
}

# CHAIN TRACE
# Walks each chain backwards from scan_out[k], where every net has a single driver, through the scan
# flops' SI pins and any buffers or inverters between them, to scan_in[k]. Returns one dictionary per
# chain: index, flops (scan_in first), inverters (counting inverting flop outputs), error.
proc scan_trace_chains {block chain_count} {
  set chains {}
  for {set index 0} {$index < $chain_count} {incr index} {
    set flops {}
    set inverters 0
    set error ""
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set scan_in "scan_in\[$index\]"
    if {$scan_out eq "NULL" || [$scan_out getNet] eq "NULL"} {
      set error "scan_out\[$index\] is missing or unconnected"
    } else {
      set net [$scan_out getNet]
      set steps 0
      while {1} {
        if {[incr steps] > 1000000} {
          set error "no end after $steps steps, the chain loops"
          break
        }
        lassign [scan_net_driver $net] kind driver
        if {$kind eq "port"} {
          if {$driver ne $scan_in} {
            set error "begins at port $driver, not $scan_in"
          }
          break
        }
        if {$kind eq "none"} {
          set error "net [$net getName] has no driver"
          break
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        set pin [[$driver getMTerm] getName]
        if {[scan_flop $inst]} {
          if {$pin eq "QN"} {
            incr inverters
          } elseif {$pin ne "Q"} {
            set error "leaves flop [$inst getName] by pin $pin"
            break
          }
          lappend flops $inst
          set input [$inst findITerm SI]
        } else {
          set repeater [scan_repeater_kind $master_name]
          if {$repeater eq ""} {
            set error "passes through [$inst getName] ($master_name)"
            break
          }
          if {$repeater eq "inverter"} {
            incr inverters
          }
          set input [$inst findITerm A]
        }
        if {[$input getNet] eq "NULL"} {
          set error "pin [$inst getName]/[[$input getMTerm] getName] is unconnected"
          break
        }
        set net [$input getNet]
      }
    }
    lappend chains [dict create index $index flops [lreverse $flops] inverters $inverters error $error]
  }
  return $chains
}

# Returns the clock port that reaches a flop's clock pin, or an empty string.
proc scan_clock_domain {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    return ""
  }
  return [lindex [scan_net_source [$clock getNet]] 0]
}
