# SCAN PORTS
# The tester and the chip's scan routing take 40% of the period on each side, so a chain's first and
# last stage keep 60% of it (3,000 ps at 200 MHz). In functional mode the same share of clk_core holds:
# scan_in then reaches only deselected scan data pins, and scan_out follows the last flop of a chain.
set scan_budget [expr {0.4 * $core_period}]
set scan_inputs [get_ports {scan_in[*]}]
if {$sdc_mode ne "func"} {
  lappend scan_inputs [get_ports scan_en]
}
if {$sdc_mode eq "flow"} {
  lappend scan_inputs [get_ports scan_mode]
}
set_input_delay {*}$core_edge -max $scan_budget $scan_inputs
set_input_delay {*}$core_edge -min 0 $scan_inputs
set_output_delay {*}$core_edge -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {scan_out[*]}]
if {$sdc_mode eq "flow"} {
  # At the functional periods of the flow, scan_en is given five clk_core cycles: it changes only while
  # the clocks run at the shift rate, 5,000 ps apart, and a one-cycle bound would ask for a tree to
  # every flop at 941 ps.
  # On clk_cfg flops the bound is two clk_cfg cycles (3,764 ps, inside the same 5,000 ps), and the hold
  # multiplier counts clk_cfg cycles back to the launch edge, so both checks stay at edge 0.
  set_multicycle_path 5 -setup -end -from [get_ports scan_en] -to [get_clocks clk_core]
  set_multicycle_path 4 -hold -end -from [get_ports scan_en] -to [get_clocks clk_core]
  set_multicycle_path 2 -setup -end -from [get_ports scan_en] -to [get_clocks clk_cfg]
  set_multicycle_path 1 -hold -end -from [get_ports scan_en] -to [get_clocks clk_cfg]
  # scan_mode is static during any test.
  set_false_path -from [get_ports scan_mode]
}
