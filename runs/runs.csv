stage,run,commit,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,peak_mem_mb,time_s
synth,2026-12-20-first-placement-a,115013f,,,,,,17299.2,127751,,
place,2026-12-20-first-placement-a,115013f,-1073.5,-7468688.2,,,,,,,
synth,2026-12-20-first-placement-b,5afb223,,,,,,16119.6,117412,,
place,2026-12-20-first-placement-b,5afb223,-205.9,-197059.6,,,,20716.0,136089,,
synth,2026-12-20-first-placement-c,25fbd67,,,,,,16122.6,117412,,
place,2026-12-20-first-placement-c,25fbd67,-201.3,-141350.0,,0.0999,,20723.5,136159,,
place,2026-12-20-first-placement-d,68e829d,-104.4,-86837.5,,0.0999,,20694.2,136046,,
synth,2026-12-20-abc-mapping-e,ca45d29,,,,,,18413.4,142492,,
place,2026-12-20-abc-mapping-e,ca45d29,-184.1,-77942.6,,,,23200.1,160261,,
synth,2026-12-20-rebuffer-f,5c368db,,,,,,18435.7,142385,,
place,2026-12-20-rebuffer-f,5c368db,-135.5,-26061.8,,,,23191.8,160190,,
cts,2026-12-20-clock-tree-a,,-237.1,-349751.7,-3533.9,,,,,,
cts,2026-12-20-clock-tree-b,969faa6,-237.1,-349430.8,-58.4,,,,,,
cts,2026-12-20-clock-tree-c,3068ce3,-133.9,-123380.7,2.1,,,22424.0,151171,,
cts,2026-12-20-clock-tree-f,3068ce3,-106.5,-9046.4,2.4,,,24774.3,172955,,
grt,2026-12-20-global-route-a,3068ce3,,,,0,,,,,
grt,2026-12-20-global-route-f,3068ce3,-1174.5,-849758.4,-162.4,0,,,,,
synth,2026-12-21-placement-g,558af4b+7138b71,,,,,,18435.7,142385,,
place,2026-12-21-placement-g,558af4b+7138b71,-10.5,-237.9,,,,23180.2,159915,,
synth,2026-12-21-placement-h,7138b71,,,,,,18426.2,142452,,
place,2026-12-21-placement-h,7138b71,-84.1,-300.1,,,,23176.8,160057,,
synth,2026-12-21-placement-i,3f80e49,,,,,,18422.7,142339,,
place,2026-12-21-placement-i,3f80e49,-3.8,-64.1,,,,23144.5,159738,,
cts,2026-12-21-placement-g,558af4b+7138b71,-6.4,-82.0,2.5,,,24719.5,172503,,
grt,2026-12-20-global-route-g-adjustment,,-638.0,-208665.2,-186.3,0,,,,,
grt,2026-12-20-global-route-g-resistance,,-145.4,-22517.9,-5.9,0,,,,,
grt,2026-12-20-global-route-g-no-pin-access,,-132.6,-22207.9,-5.2,0,,,,,
grt,2026-12-20-global-route-g,5483be7,-126.5,-19833.1,-2.6,0,,,,,
cts,2026-12-21-backend-trial-i,3f80e49+5483be7,-39.6,-106.6,3.3,,,24654.9,172022,,
grt,2026-12-21-backend-trial-i,3f80e49+5483be7,-22.4,-2090.0,-3.0,0,,,,,
synth,2026-12-21-signoff-j,edf206a,,,,,,18422.7,142339,,
place,2026-12-21-signoff-j,edf206a,-3.8,-64.1,,,,23144.5,159738,,
cts,2026-12-21-signoff-j,edf206a,-39.6,-106.6,3.3,,,24654.9,172022,,
grt,2026-12-21-signoff-j,edf206a,-10.9,-28.4,5.5,0,,24717.8,172768,,
synth,2026-12-21-signoff-k,8146927,,,,,,18422.7,142339,,
place,2026-12-21-signoff-k,8146927,0.1,0.0,,,,23152.4,159758,,
cts,2026-12-21-signoff-k,8146927,-12.3,-37.9,0.6,,,24697.7,172953,,
grt,2026-12-21-signoff-k,d619ca4,-28.1,-3156.3,-25.2,0,,24721.1,173249,,
synth,2026-12-21-signoff-l,7df6bbc,,,,,,18422.7,142339,,
place,2026-12-21-signoff-l,7df6bbc,0.1,0.0,,,,23152.4,159758,,
cts,2026-12-21-signoff-l,7df6bbc,-12.3,-37.9,0.6,,,24697.7,172953,,
grt,2026-12-21-signoff-l,7df6bbc,-28.1,-3156.3,-25.2,0,,24721.1,173249,,
route,2026-12-21-signoff-l,d53d2e1,,,,,56852,24721.1,173249,,
final,2026-12-21-signoff-l,d53d2e1,-102.3,-26798.8,-25.5,,56852,24721.1,173249,,
place,2026-12-22-placement-density-m,d0f043a+place_density0.50,-5.0,-6.2,,,,23281.6,160221,,
cts,2026-12-22-placement-density-m,d0f043a+place_density0.50,-87.9,-69283.5,3.5,,,24785.9,172651,,
grt,2026-12-22-placement-density-m,d0f043a+place_density0.50+skip_buffer_removal,-89.7,-31196.0,-30.8,0,,24843.1,173256,,
place,2026-12-22-band-density-n-base,8ec8089,0.1,0.0,,,,23152.4,159758,,1103
cts,2026-12-22-clock-tree-scan-order-0,8ec8089,-12.3,-37.9,0.6,,,24697.7,172953,,1104
cts,2026-12-22-clock-tree-scan-order-4,8ec8089+cts_trial4,-24.6,-547.8,7.1,,,23989.1,164493,,1096
place,2026-12-22-band-density-n1,df71b9c+fifo_tracking_flanks,-0.6,-0.6,,,,23147.9,159711,,947
cts,2026-12-22-band-density-n1,df71b9c+fifo_tracking_flanks,-27.6,-4427.8,4.7,,,24678.3,172600,,1097
grt,2026-12-22-band-density-n1,df71b9c+fifo_tracking_flanks,-29.6,-2769.0,-18.0,0,,24727.7,173109,,2118
place,2026-12-22-band-density-n1r,df71b9c+fifo_tracking_flanks+routability_driven,1.5,0.0,,,,23144.0,159710,,
place,2026-12-22-band-density-n2a,df71b9c+fifo_flanks+screen_x80_45,-140.0,-1756.1,,,,23330.7,160599,,
place,2026-12-22-band-density-n2b,df71b9c+fifo_flanks+screen_band_45,-104.7,-119142.2,,,,23461.5,160901,,
place,2026-12-22-band-density-n3,8b50bd9,-86.8,-1048.3,,,,23358.3,160565,3511,1732
cts,2026-12-22-band-density-n3,8b50bd9,-94.4,-7170.3,2.6,,,24244.4,165693,,
place,2026-12-22-band-density-n4,bf60851,0.4,0.0,,,,23350.4,160475,3512,1334
cts,2026-12-22-band-density-n4,bf60851,-47.1,-4228.7,8.6,,,24227.4,165452,3621,1279
grt,2026-12-22-band-density-n4,bf60851+grt_3b4f872,-45.7,-10638.7,-17.6,0,,24283.3,165874,5873,2332
place,2026-12-22-band-density-n5,2d32a6c+screen55,-5.6,-69.2,,,,23299.6,160293,3513,916
cts,2026-12-22-band-density-n5,2d32a6c+screen55,-36.5,-5362.9,6.0,,,24187.1,165538,3573,1223
grt,2026-12-22-band-density-n5,2d32a6c+screen55,-39.5,-4560.3,-33.7,0,,24224.0,165828,5874,2362
place,2026-12-23-route-o,2a43591,0.4,0.0,,,,23350.4,160475,3514,1056
cts,2026-12-23-route-o,2a43591,-47.1,-4228.7,8.6,,,24227.4,165452,3623,1447
grt,2026-12-23-route-o,2a43591,-45.7,-10638.7,-17.6,0,,24283.3,165874,5885,2505
route,2026-12-23-route-o1,2a43591+m1m2_cuts_1.08,-90.5,-24253.5,-12.2,,49246,,,38779,4321
place,2026-12-22-trials-p-q-r-p,69ad445+density0.58,-39.7,-181.5,,,,23396.6,160747,3518,1830
cts,2026-12-22-trials-p-q-r-p,69ad445+density0.58,-158.6,-34865.4,3.0,,,24270.4,165691,3496,1596
place,2026-12-22-trials-p-q-r-q,69ad445,1.1,0.0,,,,23355.1,160544,3512,1651
cts,2026-12-22-trials-p-q-r-q,69ad445,-47.3,-7709.5,7.9,,,24283.2,166221,3446,2109
place,2026-12-23-wire-model-s,ab7f450,-25.7,-261.4,,,,23443.2,160972,2036,2950
cts,2026-12-23-wire-model-s,ab7f450,-76.0,-35130.0,8.1,,,24314.0,166063,3480,1648
grt,2026-12-23-wire-model-s,ab7f450,-74.0,-27386.0,-6.9,0,,24365.5,166487,5739,2329
cts,2026-12-23-clock-gates-u-w-u,20ff6c2+gate_copies_median,-57.8,-7941.6,8.4,,,24356.8,165842,3456,1854
grt,2026-12-23-clock-gates-u-w-u,20ff6c2+gate_copies_median,-61.5,-6659.9,-3.6,0,,24384.4,166051,5652,3267
cts,2026-12-23-clock-gates-u-w-w,20ff6c2+gate_copies,-53.3,-5607.6,8.4,,,24235.1,165303,3443,2393
grt,2026-12-23-clock-gates-u-w-w,20ff6c2+gate_copies,-53.8,-6104.8,-4.5,0,,24257.0,165472,5711,2692
route,2026-12-23-route-t,ab7f450,-78.2,-17953.0,-6.9,,0,,,39776,16705
route,2026-12-23-route-w-balance-x-w,3eae3e2,-48.2,-4483.9,-18.7,,0,,,37849,4913
eco,2026-12-23-route-w-balance-x-w,c0d7395,-59.9,-2882.0,9.0,,0,,1076116,37740,3332
cts,2026-12-23-route-w-balance-x-x,c0d7395,-53.9,-6365.4,8.4,,,24218.9,165140,3592,2023
grt,2026-12-23-route-w-balance-x-x,c0d7395,-41.0,-6351.5,-17.2,0,,24238.7,165292,5839,2680
cts,2026-12-23-route-w-balance-x-y,c0d7395+repair_tns_100,-53.9,-6365.4,8.4,,,24218.9,165140,3585,2016
grt,2026-12-23-route-w-balance-x-y,c0d7395+repair_tns_100,-43.5,-4215.7,-18.4,0,,24260.4,165475,5834,2826
place,2026-12-23-fanout-ab-route-ac-ab,c193eae,-48.8,-1501.2,,,,23447.0,161001,2038,2289
cts,2026-12-23-fanout-ab-route-ac-ab,c193eae,-138.2,-45831.2,8.5,,,24162.3,164711,3577,1832
place,2026-12-23-fanout-ab-route-ac-ac,d5e6d68,-25.7,-261.4,,,,23443.2,160972,2036,2595
cts,2026-12-23-fanout-ab-route-ac-ac,d5e6d68,-53.9,-6365.4,8.4,,,24218.9,165140,3538,2384
grt,2026-12-23-fanout-ab-route-ac-ac,d5e6d68,-40.7,-6793.8,-18.1,0,,24239.6,165298,5726,2104
grt,2026-12-23-fanout-ab-route-ac-ad,d5e6d68+repair_wire_scale_1.12,-46.7,-9336.4,-19.3,0,,24260.2,165422,5753,2119
route,2026-12-23-fanout-ab-route-ac-ac,d5e6d68,-40.3,-3014.9,-10.6,,0,,,40209,4524
eco,2026-12-23-fanout-ab-route-ac-ac,d5e6d68,-33.7,-1556.2,9.0,,0,,1076640,40011,3685
cts,2026-12-23-fanout-ab-route-ac-ae,d5e6d68+clock_wire_rc,-48.6,-6224.3,8.8,,,24198.2,164948,3540,1950
grt,2026-12-23-fanout-ab-route-ac-ae,d5e6d68+clock_wire_rc,-43.5,-7527.3,-26.0,0,,24221.1,165127,5721,1612
cts,2026-12-24-tree-guard-ag-eco-ah-af,0338c58+icgx3+slew_margin_20,-55.3,-15677.3,8.4,,,24295.1,165330,3540,1870
grt,2026-12-24-tree-guard-ag-eco-ah-af,0338c58+icgx3+slew_margin_20,-56.6,-12002.9,-0.2,0,,24337.2,165660,5697,2318
cts,2026-12-24-tree-guard-ag-eco-ah-ag,0338c58+icgx3+slew_margin_20+leaf_guard,-55.3,-9314.1,8.4,,,24267.9,165080,3553,1832
grt,2026-12-24-tree-guard-ag-eco-ah-ag,0338c58+icgx3+slew_margin_20+leaf_guard,-36.3,-3514.2,-3.3,0,,24285.6,165230,5691,2163
cts,2026-12-24-tree-guard-ag-eco-ah-ai,0338c58+icgx3,-54.8,-15266.6,8.4,,,24226.6,164998,3530,2098
eco,2026-12-24-tree-guard-ag-eco-ah-ah,a056e1e,-12.3,-244.0,3.0,,0,,1076065,41188,3758
route,2026-12-24-tree-guard-ag-eco-ah-ag,d686e4a,-32.7,-1246.2,-5.0,,0,,1075488,40818,5168
eco,2026-12-24-tree-guard-ag-eco-ah-ag,377d381,-8.6,-62.6,7.3,,0,,1074845,40790,3577
place,2026-12-24-rtl-mends-aj-aj,d793735,-81.8,-2177.8,,,,23493.3,161299,2037,3038
cts,2026-12-24-rtl-mends-aj-aj,d793735,-74.7,-5097.6,8.7,,,24320.8,165530,3526,1859
grt,2026-12-24-rtl-mends-aj-aj,d793735,-30.9,-3471.1,-12.0,0,,24340.3,165670,5726,1855
route,2026-12-24-rtl-mends-aj-aj,d793735,-26.6,-987.5,-18.4,,0,,1074208,42142,3686
eco,2026-12-24-rtl-mends-aj-aj,d793735,-4.4,-21.4,5.8,,0,,1073394,43597,2898
place,2026-12-25-register-names-ak-ak,e868bf8,-29.5,-539.5,,,,23411.8,160615,2027,3222
cts,2026-12-25-register-names-ak-ak,e868bf8,-45.9,-1333.6,7.9,,,24250.5,164861,3659,2351
grt,2026-12-25-register-names-ak-ak,e868bf8,-25.9,-1684.7,-12.5,0,,24264.2,164938,5721,2276
route,2026-12-25-register-names-ak-ak,e868bf8,-15.8,-446.8,-6.2,,0,,1076152,42043,5196
eco,2026-12-25-register-names-ak-ak,e868bf8,-1.1,-3.0,5.5,,0,,1075682,43099,2896
eco2,2026-12-25-register-names-ak-ak,e868bf8,-0.032,-0.032,8.1,,0,,1075656,42530,3121
