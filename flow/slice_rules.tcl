set slice_scope u_lane.*

# COLUMNS, WEST TO EAST
# Each column gives its name, its x in um from the core's west edge, how multiples of 16 bits are cut,
# the rows its slices take and the registers it takes (a regular expression on the RTL name, matched in
# this order).
#   packed  a 32- or 64-bit register holds 16-bit parts, so bit b goes to slice b mod 16
#   spread  a register is one wide number, so its bits spread evenly over the 16 slices
#   band    the slices share the band between the SRAM rows
#   flank   slices 0 to 7 lie south of the band and 8 to 15 north of it, east of the SRAMs only
# Registers narrower than 16 bits are control fields and sit in the middle slices either way.
set multiplier_first {\.partial_(sum|carry)_q\[}
set multiplier_second {\.product\[}
set slice_columns [list \
  [list head_delay         86 packed band {^u_lane\.u_head\.rank_g\[}] \
  [list head_operands     100 packed band {^u_lane\.u_head\.}] \
  [list whiten_partial    116 spread band "^u_lane\\.u_whiten\\..*$multiplier_first"] \
  [list whiten_product    123 spread band "^u_lane\\.u_whiten\\..*$multiplier_second"] \
  [list whiten_result     129 packed band {^u_lane\.u_whiten\.}] \
  [list weights           137 packed band {^u_lane\.u_weights\.}] \
  [list interpolate_partial 145 spread band "^u_lane\\.u_interpolate\\..*$multiplier_first"] \
  [list interpolate_product 152 spread band "^u_lane\\.u_interpolate\\..*$multiplier_second"] \
  [list interpolate_result  158 packed band {^u_lane\.u_interpolate\.}] \
  [list combine_partial   168 spread band "^u_lane\\.u_combine\\..*$multiplier_first"] \
  [list combine_product   174 spread band "^u_lane\\.u_combine\\..*$multiplier_second"] \
  [list combine_result    180 spread band {^u_lane\.u_combine\.}] \
  [list normalize_early   190 spread band {^u_lane\.u_normalize\.(rank_g|normalize_(combined|negated|negative|range|mantissa|reciprocal|refined|shift|valid)_q|u_step|u_residual)}] \
  [list normalize_scale   198 spread band {^u_lane\.u_normalize\.}] \
  [list correct_multiply  207 spread band "^u_lane\\.u_correct\\..*($multiplier_first|$multiplier_second)"] \
  [list correct_update    215 packed band {^u_lane\.u_correct\.}] \
  [list tracking_file     222 packed band {^u_lane\.u_tracking\.}] \
  [list fifo_early        230 packed flank {^u_lane\.u_output_fifo\.entry_g\[([0-9]|1[0-3])\]\.}] \
  [list fifo_late         239 packed flank {^u_lane\.u_output_fifo\.entry_g\[}] \
  [list fifo_output       245 packed band {^u_lane\.u_output_fifo\.}] \
]
