# Spreads the named ports evenly over one stretch of an edge, each on a track of the edge's layer.
proc place_edge_pins {names edge from to} {
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set track_pitch 0.048
  set track_offset 0.012
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
    switch $edge {
      west  { set location [list 0 $along];                set layer $::pin_layer_west_east }
      east  { set location [list $::die_width $along];     set layer $::pin_layer_west_east }
      south { set location [list $along 0];                set layer $::pin_layer_north_south }
      north { set location [list $along $::die_height];    set layer $::pin_layer_north_south }
    }
    if {$edge in {west east}} {
      set size [list $::pin_length 0.024]
    } else {
      set size [list 0.024 $::pin_length]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}

proc slice_span {first_row slice_rows slice} {
  set bottom [expr {$::core_y + ($first_row + $slice * $slice_rows) * $::row_height}]
  return [list $bottom [expr {$bottom + $slice_rows * $::row_height}]]
}

# ELEMENT INPUT
# Bit b of each 16-bit field enters in bit slice b of the band, where the lane keeps that bit. The
# handshake sits in the middle two slices.
set middle [expr {$slice_count / 2}]
for {set slice 0} {$slice < $slice_count} {incr slice} {
  set names {}
  foreach field {0 1 2 3 4} {
    lappend names "s_axis_tdata\[[expr {16 * $field + $slice}]\]"
  }
  if {$slice == $middle - 1} { lappend names s_axis_tready }
  if {$slice == $middle} { lappend names s_axis_tvalid s_axis_tlast }
  place_edge_pins $names west {*}[slice_span $band_first_row $band_slice_rows $slice]
}

# EQUALIZED OUTPUT
for {set slice 0} {$slice < $slice_count} {incr slice} {
  set names {}
  foreach field {0 1 2 3} {
    lappend names "m_axis_tdata\[[expr {16 * $field + $slice}]\]"
  }
  if {$slice == $middle - 1} { lappend names m_axis_tready }
  if {$slice == $middle} { lappend names m_axis_tvalid m_axis_tlast }
  place_edge_pins $names east {*}[slice_span $band_first_row $band_slice_rows $slice]
}

# REGISTER ACCESS, CLOCKS AND RESETS
# These share the east half of the north edge, clocks and resets in its middle.
proc bus {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
set north_pins [concat \
  [bus s_axil_awaddr 12] s_axil_awvalid s_axil_awready \
  [bus s_axil_wdata 32] [bus s_axil_wstrb 4] s_axil_wvalid s_axil_wready \
  [bus s_axil_bresp 2] s_axil_bvalid s_axil_bready \
  clk_cfg rst_cfg_n clk_core rst_core_n \
  [bus s_axil_araddr 12] s_axil_arvalid s_axil_arready \
  [bus s_axil_rdata 32] [bus s_axil_rresp 2] s_axil_rvalid s_axil_rready]
place_edge_pins $north_pins north [expr {$core_x + $core_width / 2}] $core_east

# SCAN
set south_pins {}
for {set chain 0} {$chain < 16} {incr chain} {
  if {$chain == 8} { lappend south_pins scan_en scan_mode }
  lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge_pins $south_pins south [expr {$core_x + $core_width / 2}] $core_east

# EVERY PORT PLACED
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    fail "port [$bterm getName] has no pin"
  }
}
