# ELEMENT INPUT
set core_edge [at_mean_arrival clk_core]
set element_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_edge -max 470 $element_inputs
set_input_delay {*}$core_edge -min 0 $element_inputs
set_output_delay {*}$core_edge -max 470 [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0 [get_ports s_axis_tready]

# EQUALIZED OUTPUT
set output_ports [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$core_edge -max 376 $output_ports
set_output_delay {*}$core_edge -min 0 $output_ports
set_input_delay {*}$core_edge -max 376 [get_ports m_axis_tready]
set_input_delay {*}$core_edge -min 0 [get_ports m_axis_tready]
