name,figure,value
cahir_csir,bench_report_cycles,32107
cahir_csir,bench_tone_cycles,230
cahir_csir,cell_area_um2,14837.2
cahir_csir,core_area_um2,41282.9
cahir_csir,die_area_um2,43081.9
cahir_csir,excepted_endpoints,24449
cahir_csir,exceptions,20
cahir_csir,hold_slack_ns,0.00562
cahir_csir,max_delays_ns,12.432
cahir_csir,period_ns,0.8695
cahir_csir,power_mw,275.445
cahir_csir,setup_slack_ns,0.034536
cahir_csir,synth_cells,101322
cahir_csir,timed_endpoints,64487
cahir_csir,wire_length_um,890729
cahir_csir_b0,bench_report_cycles,32107
cahir_csir_b0,bench_tone_cycles,230
cahir_csir_b0,cell_area_um2,14847.1
cahir_csir_b0,core_area_um2,41282.9
cahir_csir_b0,die_area_um2,43081.9
cahir_csir_b0,eco_changed_pct,0.274623
cahir_csir_b0,excepted_endpoints,24449
cahir_csir_b0,exceptions,20
cahir_csir_b0,hold_slack_ns,0.008017
cahir_csir_b0,max_delays_ns,12.3317
cahir_csir_b0,period_ns,0.7692
cahir_csir_b0,power_mw,292.416
cahir_csir_b0,setup_slack_ns,0.01758
cahir_csir_b0,synth_cells,99493
cahir_csir_b0,timed_endpoints,64487
cahir_csir_b0,wire_length_um,893241
cahir_csir_c0,bench_report_cycles,32107
cahir_csir_c0,bench_tone_cycles,230
cahir_csir_c0,cell_area_um2,15027
cahir_csir_c0,core_area_um2,41282.9
cahir_csir_c0,die_area_um2,43081.9
cahir_csir_c0,excepted_endpoints,24449
cahir_csir_c0,exceptions,20
cahir_csir_c0,hold_slack_ns,0.006544
cahir_csir_c0,max_delays_ns,12.3317
cahir_csir_c0,period_ns,0.7692
cahir_csir_c0,power_mw,293.362
cahir_csir_c0,setup_slack_ns,0.031766
cahir_csir_c0,synth_cells,101296
cahir_csir_c0,timed_endpoints,64487
cahir_csir_c0,wire_length_um,895601
cahir_csir_c1,bench_report_cycles,32107
cahir_csir_c1,bench_tone_cycles,230
cahir_csir_c1,cell_area_um2,15027
cahir_csir_c1,core_area_um2,41282.9
cahir_csir_c1,die_area_um2,43081.9
cahir_csir_c1,excepted_endpoints,24449
cahir_csir_c1,exceptions,20
cahir_csir_c1,hold_slack_ns,0.006544
cahir_csir_c1,max_delays_ns,12.3317
cahir_csir_c1,period_ns,0.7692
cahir_csir_c1,power_mw,293.363
cahir_csir_c1,setup_slack_ns,0.031766
cahir_csir_c1,synth_cells,101821
cahir_csir_c1,timed_endpoints,64487
cahir_csir_c1,wire_length_um,896000
cahir_csir_c2,bench_report_cycles,32107
cahir_csir_c2,bench_tone_cycles,230
cahir_csir_c2,cell_area_um2,15027
cahir_csir_c2,core_area_um2,41282.9
cahir_csir_c2,die_area_um2,43081.9
cahir_csir_c2,excepted_endpoints,24449
cahir_csir_c2,exceptions,20
cahir_csir_c2,hold_slack_ns,0.006544
cahir_csir_c2,max_delays_ns,12.3317
cahir_csir_c2,period_ns,0.7692
cahir_csir_c2,power_mw,293.365
cahir_csir_c2,setup_slack_ns,0.031762
cahir_csir_c2,synth_cells,101645
cahir_csir_c2,timed_endpoints,64487
cahir_csir_c2,wire_length_um,897431
cahir_csir_eco,bench_report_cycles,32107
cahir_csir_eco,bench_tone_cycles,230
cahir_csir_eco,cell_area_um2,14840.9
cahir_csir_eco,core_area_um2,41282.9
cahir_csir_eco,die_area_um2,43081.9
cahir_csir_eco,eco_changed_pct,0.0453261
cahir_csir_eco,excepted_endpoints,24449
cahir_csir_eco,exceptions,20
cahir_csir_eco,hold_slack_ns,0.00945
cahir_csir_eco,max_delays_ns,12.3958
cahir_csir_eco,period_ns,0.8333
cahir_csir_eco,power_mw,281.065
cahir_csir_eco,setup_slack_ns,0.016938
cahir_csir_eco,synth_cells,112518
cahir_csir_eco,timed_endpoints,64487
cahir_csir_eco,wire_length_um,890855
cahir_csir_grade,bench_report_cycles,32107
cahir_csir_grade,bench_tone_cycles,230
cahir_csir_grade,cell_area_um2,14847
cahir_csir_grade,core_area_um2,41282.9
cahir_csir_grade,die_area_um2,43081.9
cahir_csir_grade,eco_changed_pct,0.273734
cahir_csir_grade,excepted_endpoints,24449
cahir_csir_grade,exceptions,20
cahir_csir_grade,hold_slack_ns,0.008017
cahir_csir_grade,max_delays_ns,12.3317
cahir_csir_grade,period_ns,0.7692
cahir_csir_grade,power_mw,292.415
cahir_csir_grade,setup_slack_ns,0.01758
cahir_csir_grade,synth_cells,112518
cahir_csir_grade,timed_endpoints,64487
cahir_csir_grade,wire_length_um,893193
