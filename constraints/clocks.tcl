# CLOCKS
# clk_cfg is clk_core divided by two outside the block, with rising edges aligned at the pins. Both are
# created on their own ports and timed as one family.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has one Liberty view for every corner, so it takes the 10% derate of a typical-only instance.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 5 [all_inputs]

# RESETS
# Both resets assert asynchronously and are released through their synchronizers, so only the
# assertion is bounded: by one period of the domain's clock from the pin to every clear pin and to the
# port readies that fall with it. Release has no hold relation to the pin.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports rst_cfg_n]
set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n}]
