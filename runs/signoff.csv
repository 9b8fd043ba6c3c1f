name,figure,value
uleq,bench_cycles,205712
uleq,bench_elements_per_kcycle,500
uleq,cell_area_um2,24287.2
uleq,core_area_um2,57249.2
uleq,die_area_um2,60436.3
uleq,excepted_endpoints,1132
uleq,exceptions,6
uleq,hold_slack_ns,0.008114
uleq,max_delays_ns,7.823
uleq,period_ns,0.941
uleq,power_mw,109.905
uleq,setup_slack_ns,-3.2e-05
uleq,synth_cells,142406
uleq,timed_endpoints,96221
uleq,wire_length_um,1.44529e+06
