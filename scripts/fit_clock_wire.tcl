# Fits the clock wire estimate to a routed database's extraction.
#
# The clock tree stage balances clk_cfg's root chain against clk_core's mean insertion delay and sizes
# late leaves on the placement estimate of the clock wires (set_wire_rc -clock). This script reads a
# routed database with its extraction at every corner and prints, for each clock and corner, the mean
# insertion delay and the clock nets' wire capacitance on the extraction and on the placement estimate
# at a grid of resistance and capacitance per um. The values that match the extraction go into
# clock_wire_rc in flow/settings.tcl.
#
#   FIT_DB=build/flow/8_route.odb FIT_SPEF=build/flow/8_route.spef \
#     openroad -threads 8 -no_init -exit scripts/fit_clock_wire.tcl
#
# FIT_SCALES sets the grid as factors on the estimate in force ("0.6 0.8 1.0" by default for the
# resistance; the capacitance is first scaled to the extraction's total).
foreach name {FIT_DB FIT_SPEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    error "$name must name an existing file"
  }
}
set database $::env(FIT_DB)
set spef $::env(FIT_SPEF)
set scales [expr {[info exists ::env(FIT_SCALES)] ? $::env(FIT_SCALES) : "0.6 0.7 0.8 0.9 1.0"}]
source flow/backend.tcl

set clocks {clk_core clk_cfg}
set corners [dict keys $timing_corners]

read_physical_views
read_corner_views
read_db $database
set block [ord::get_db_block]
set_wire_parasitics
read_constraints_after_tree $flow_sdc

# The nets of both trees, from each clock port to the register and SRAM clock pins.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net ne ""} { lappend clock_nets $sta_net }
  }
}
if {[llength $clock_nets] < 100} {
  error "only [llength $clock_nets] clock nets found; is $database a database after the clock tree?"
}

# Mean insertion delay of each clock at each corner, and the clock nets' wire capacitance at SS, in
# ps and fF.
proc measure {label} {
  set line [format "%-28s" $label]
  foreach clock $::clocks {
    foreach corner $::corners {
      append line [format " %s %s %7.1f" $clock $corner [mean_clock_arrival $clock $corner]]
    }
  }
  set scene [sta::find_scene [lindex $::corners 0]]
  set wire 0.0
  foreach net $::clock_nets {
    set wire [expr {$wire + [$net wire_capacitance $scene max]}]
  }
  set wire [sta::capacitance_sta_ui $wire]
  append line [format "  wire %.1f fF" $wire]
  puts "fit: $line"
  return $wire
}

# EXTRACTION
foreach corner $corners {
  read_spef -corner $corner $spef
}
set extracted [measure "extraction"]

# ESTIMATES
# set_wire_parasitics sets the clock estimate from the clock layers' average; the grid scales it.
set resistance 0.0
set capacitance 0.0
foreach layer $clock_wire_layers {
  lassign [dict get $wire_rc $layer] r c
  set resistance [expr {$resistance + $r / [llength $clock_wire_layers]}]
  set capacitance [expr {$capacitance + $c / [llength $clock_wire_layers]}]
}
puts [format "fit: clock layers %s average %.5f kohm/um %.4f fF/um" $clock_wire_layers $resistance $capacitance]
set_wire_rc -clock -resistance $resistance -capacitance $capacitance
estimate_parasitics -placement
set estimated [measure [format "estimate r %.5f c %.4f" $resistance $capacitance]]
if {$estimated <= 0.0 || $extracted <= 0.0} {
  error "no clock wire capacitance read (extraction $extracted fF, estimate $estimated fF)"
}
set fitted [expr {$capacitance * $extracted / $estimated}]
puts [format "fit: capacitance scaled by %.3f to %.4f fF/um" [expr {$extracted / $estimated}] $fitted]
foreach scale $scales {
  set r [expr {$resistance * $scale}]
  set_wire_rc -clock -resistance $r -capacitance $fitted
  estimate_parasitics -placement
  measure [format "estimate r %.5f c %.4f" $r $fitted]
}
