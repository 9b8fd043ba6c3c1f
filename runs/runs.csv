stage,run,commit,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells
synth,2026-12-20-first-placement-a,115013f,,,,,,17299.2,127751
place,2026-12-20-first-placement-a,115013f,-1073.5,-7468688.2,,,,,
synth,2026-12-20-first-placement-b,5afb223,,,,,,16119.6,117412
place,2026-12-20-first-placement-b,5afb223,-205.9,-197059.6,,,,20716.0,136089
synth,2026-12-20-first-placement-c,25fbd67,,,,,,16122.6,117412
place,2026-12-20-first-placement-c,25fbd67,-201.3,-141350.0,,0.0999,,20723.5,136159
place,2026-12-20-first-placement-d,68e829d,-104.4,-86837.5,,0.0999,,20694.2,136046
synth,2026-12-20-abc-mapping-e,ca45d29,,,,,,18413.4,142492
place,2026-12-20-abc-mapping-e,ca45d29,-184.1,-77942.6,,,,23200.1,160261
synth,2026-12-20-rebuffer-f,5c368db,,,,,,18435.7,142385
place,2026-12-20-rebuffer-f,5c368db,-135.5,-26061.8,,,,23191.8,160190
