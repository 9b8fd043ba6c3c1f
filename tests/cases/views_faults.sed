# s_axis_tvalid moved from the west edge to the south edge
/^  PIN s_axis_tvalid$/,/^  END s_axis_tvalid$/s/RECT .*/RECT  100.008 0 100.032 0.24 ;/

# an M7 obstruction inside bundle 3 (x 40.944 to 45.040 um)
s/^    LAYER M7 ;$/&\n     RECT  42.000 100.000 42.500 101.000 ;/
