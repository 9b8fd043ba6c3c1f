source flow/common.tcl

read_physical_views
read_timing_views
read_db $build_dir/4_slices.odb
set_dont_use $synth_dont_use
read_constraints constraints/uleq_flow.sdc
set_wire_parasitics
set block [ord::get_db_block]

# GLOBAL PLACEMENT
# The lane's slice registers are fixed already and the placer builds the logic around them. The
# synthesis buffers go first, as they were sized without wires.
set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
remove_buffers
set screens {}
foreach screen $density_screens {
  lassign $screen x0 y0 x1 y1 percent
  set region [list [expr {$core_x + $x0}] [expr {$core_y + $y0}] [expr {$core_x + $x1}] [expr {$core_y + $y1}]]
  create_blockage -region $region -max_density $percent
}
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# The screens guide global placement alone. They are removed before repair and legalization, so that
# neither treats them as hard blockages.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] < 100.0} {
    odb::dbBlockage_destroy $blockage
  }
}
source flow/scan_stitch.tcl
check_constraints

# REPAIR
# The placer's own repair strings long nets into chains of buffers, which cost up to 1.5 ns on the
# scan enable and the synchronous resets. They are removed, and repair builds gain-based trees.
remove_buffers
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design -buffer_gain 4.0
report_setup 5_design_repaired
repair_timing -setup -repair_tns 20

# REBUFFER CHAINS
# repair_timing strings rebuffer cells in series on some nets, up to 19 in a row on a failing path.
# Those touching another rebuffer are removed and repair runs once more. Note that remove_buffers with
# no names would strip every buffer.
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} continue
  foreach iterm [concat [[[$inst findITerm A] getNet] getITerms] [[[$inst findITerm Y] getNet] getITerms]] {
    if {[$iterm getInst] ne $inst && [string match rebuffer* [[$iterm getInst] getName]]} {
      lappend chained [$inst getName]
      break
    }
  }
}
if {[llength $chained] > 0} {
  remove_buffers {*}$chained
}
estimate_parasitics -placement
repair_timing -setup -repair_tns 20
detailed_placement

# LAST REPAIR
# By now a few dozen endpoints fail at most, so repair takes all of them, on the legal placement.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# CHECKS
global_connect
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}
estimate_parasitics -placement
report_setup 5_place
report_tns
report_wns
report_design_area
count_cells 5_place

write_db $build_dir/5_place.odb
write_verilog $build_dir/5_place.v
