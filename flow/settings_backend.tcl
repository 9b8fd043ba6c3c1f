# TIMING CORNERS
# name  library corner
set timing_corners {
  ss SS
  ff FF
}
set balance_corner ss

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
# An SRAM's clock pin is 25 fF, five times a leaf buffer's usual load, so its own buffer is the largest.
set sram_clock_buffer BUFx24_ASAP7_75t_L
# Each clock gate is copied until a copy drives at most a leaf cluster's registers.
set gate_group_size 16
set gate_group_diameter 25
# On run ac's final database every one of the 147 register clock pins over sign-off's 60 ps clock slew
# at TT sat behind an ICGx2 copy that drove 14 to 17 registers. A copy is one size up.
set gate_group_master ICGx3_ASAP7_75t_L
# The clock stays off M7, whose free tracks lie between the reserved bundles. Its wires are estimated
# on the layers that it uses (clock_wire_layers in flow/settings.tcl).
set clock_layers {M4 M6}
# Leaf clusters of up to 16 flops within 25 um, and a buffer at least every 80 um of trunk. With the
# builder's own clusters of about 8 flops, a flop sat 12 to 15 cells below its clock pin.
set clock_cluster_size 16
set clock_cluster_diameter 25
set clock_buffer_distance 80
# Leaves whose registers are clocked more than the window ahead of their clock's mean at the balance
# corner get a delay buffer after the tree.
set leaf_window 15.0
set leaf_delay_buffer BUFx4_ASAP7_75t_L
set leaf_rounds 8
# An early leaf within the guard window of its clock's mean is not delayed where the registers that
# the buffer would delay launch a path with less setup slack than the guard, in ps at the balance
# corner. On run ac four of the five worst register paths after global route and the ten worst on the
# final extraction were launched at a register that its leaf's delay buffer, about 50 ps at SS,
# clocked late, and captured behind a clock gate. An empty guard delays every early leaf. Leaves with
# port registers are always balanced.
set leaf_guard_slack 60.0
set leaf_guard_window 40.0
# Leaves of registers alone that are clocked more than this behind the mean get a faster driver, from
# these sizes.
set leaf_late_window 12.0
set leaf_driver_sizes {ICG {1 2 3 4 5} BUF {2 3 4 5 6f 8 10 12f 16f 24}}
# A port register may move to another leaf of its branch whose buffer is this close, in um.
set port_leaf_reach 25.0
# clk_cfg's tree is brought to clk_core's mean insertion delay by buffers at its root, to within
# half an LVT buffer at each corner. The SLVT buffer keeps 0.66 of its SS delay at FF against the LVT
# buffer's 0.58, and the tree's 0.62 lies between them.
set cfg_delay_buffer BUFx4_ASAP7_75t_L
set cfg_trim_buffer BUFx8_ASAP7_75t_SL
set cfg_delay_limit 24
set cfg_delay_probe 8
set cfg_balance_rounds 3

# REPAIR
# Slew is repaired before detailed routing with a margin of a fifth under the limit. On run ac the nets
# to the clock gates' enable and test-enable pins, 50 loads over up to 60 by 30 um, came out 19% over
# the 320 ps limit after routing where the estimate had them under it.
set design_slew_margin 20
# The hold margin covers the few picoseconds between the flow's parasitics and extraction, and the
# block's hold being read flat at the top, which came out 4 to 6 ps worse.
set setup_margin 0
set hold_margin 10
# Setup repair takes the worst fifth of the failing endpoints, as placement does. With all 4,400 of
# them, one pass had not ended after 40 minutes.
set repair_tns_percent 20
set hold_buffer_percent 20

# ROUTING
# Every layer keeps a quarter of its tracks for detailed routing, except M5 and M7, which keep a tenth.
# The lane's bit-sliced columns need more vertical tracks than a quarter's margin leaves on M3, M5 and
# M7, where the bundles and straps have already taken two fifths of M7.
set layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.10 M6 0.25 M7 0.10}
# The tenth of the nets with the worst slack is routed resistance-aware.
set critical_nets_percentage 10
# FILL
# The placer fills a gap only with fillers of the implant of the cells beside it, so the SLVT cells
# that timing repair brings in need the SLVT fillers as well: with the LVT ones alone, fill on run k's
# globally routed database stops with DPL-0050, no fillers for SLVTN.
set fill_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# EXTRACTION
# M8 and M9 have no resistance in the platform's layer data, which stops every power report. Their
# values are the extraction rules'.
set extraction_rules $platform_dir/rcx_patterns.rules
set upper_layer_resistance {M8 8.4e-3 M9 8.9e-3}
