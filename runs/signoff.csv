name,figure,value
uleq,bench_cycles,205712
uleq,bench_elements_per_kcycle,500
uleq,cell_area_um2,24721.1
uleq,core_area_um2,57249.2
uleq,die_area_um2,60436.3
uleq,excepted_endpoints,1080
uleq,exceptions,6
uleq,hold_slack_ns,-0.025489
uleq,max_delays_ns,7.823
uleq,period_ns,0.941
uleq,power_mw,107.977
uleq,setup_slack_ns,-0.102272
uleq,synth_cells,142339
uleq,timed_endpoints,91774
uleq,wire_length_um,1.36332e+06
