name,figure,value
orizaba_vmf,bench_cycles,214759
orizaba_vmf,bench_pixels_per_cycle,3
orizaba_vmf,cell_area_um2,14897.2
orizaba_vmf,core_area_um2,62597.6
orizaba_vmf,die_area_um2,64791.4
orizaba_vmf,excepted_endpoints,4798
orizaba_vmf,exceptions,23
orizaba_vmf,hold_slack_ns,0.009526
orizaba_vmf,max_delays_ns,8.2145
orizaba_vmf,period_ns,0.851
orizaba_vmf,power_mw,166.447
orizaba_vmf,setup_slack_ns,0.014557
orizaba_vmf,synth_cells,85334
orizaba_vmf,timed_endpoints,85312
orizaba_vmf,wire_length_um,776295
orizaba_vmf_1300,bench_cycles,237659
orizaba_vmf_1300,bench_pixels_per_cycle,3
orizaba_vmf_1300,cell_area_um2,15123.2
orizaba_vmf_1300,core_area_um2,62597.6
orizaba_vmf_1300,die_area_um2,64791.4
orizaba_vmf_1300,excepted_endpoints,4801
orizaba_vmf_1300,exceptions,23
orizaba_vmf_1300,hold_slack_ns,0.008838
orizaba_vmf_1300,max_delays_ns,8.0675
orizaba_vmf_1300,period_ns,0.769
orizaba_vmf_1300,power_mw,184.324
orizaba_vmf_1300,setup_slack_ns,0.024208
orizaba_vmf_1300,synth_cells,86354
orizaba_vmf_1300,timed_endpoints,85324
orizaba_vmf_1300,wire_length_um,778701
orizaba_vmf_1300_base,bench_cycles,237659
orizaba_vmf_1300_base,bench_pixels_per_cycle,3
orizaba_vmf_1300_base,cell_area_um2,15507.9
orizaba_vmf_1300_base,core_area_um2,62597.6
orizaba_vmf_1300_base,die_area_um2,64791.4
orizaba_vmf_1300_base,excepted_endpoints,4801
orizaba_vmf_1300_base,exceptions,23
orizaba_vmf_1300_base,hold_slack_ns,0.009253
orizaba_vmf_1300_base,max_delays_ns,8.0675
orizaba_vmf_1300_base,period_ns,0.769
orizaba_vmf_1300_base,power_mw,184.114
orizaba_vmf_1300_base,setup_slack_ns,0.015468
orizaba_vmf_1300_base,synth_cells,86354
orizaba_vmf_1300_base,timed_endpoints,85324
orizaba_vmf_1300_base,wire_length_um,782752
orizaba_vmf_1300_fix,bench_cycles,237659
orizaba_vmf_1300_fix,bench_pixels_per_cycle,3
orizaba_vmf_1300_fix,cell_area_um2,15741.3
orizaba_vmf_1300_fix,core_area_um2,62597.6
orizaba_vmf_1300_fix,die_area_um2,64791.4
orizaba_vmf_1300_fix,excepted_endpoints,4801
orizaba_vmf_1300_fix,exceptions,23
orizaba_vmf_1300_fix,hold_slack_ns,0.008823
orizaba_vmf_1300_fix,max_delays_ns,8.0675
orizaba_vmf_1300_fix,period_ns,0.769
orizaba_vmf_1300_fix,power_mw,183.276
orizaba_vmf_1300_fix,setup_slack_ns,0.018153
orizaba_vmf_1300_fix,synth_cells,88746
orizaba_vmf_1300_fix,timed_endpoints,85400
orizaba_vmf_1300_fix,wire_length_um,792126
orizaba_vmf_1300_metal,bench_cycles,237659
orizaba_vmf_1300_metal,bench_pixels_per_cycle,3
orizaba_vmf_1300_metal,cell_area_um2,15507.9
orizaba_vmf_1300_metal,core_area_um2,62597.6
orizaba_vmf_1300_metal,die_area_um2,64791.4
orizaba_vmf_1300_metal,excepted_endpoints,4801
orizaba_vmf_1300_metal,exceptions,23
orizaba_vmf_1300_metal,hold_slack_ns,0.0093
orizaba_vmf_1300_metal,max_delays_ns,8.0675
orizaba_vmf_1300_metal,period_ns,0.769
orizaba_vmf_1300_metal,power_mw,184.114
orizaba_vmf_1300_metal,setup_slack_ns,0.015465
orizaba_vmf_1300_metal,synth_cells,86733
orizaba_vmf_1300_metal,timed_endpoints,85324
orizaba_vmf_1300_metal,wire_length_um,782984
orizaba_vmf_eco,bench_cycles,214759
orizaba_vmf_eco,bench_pixels_per_cycle,3
orizaba_vmf_eco,cell_area_um2,14911.9
orizaba_vmf_eco,core_area_um2,62597.6
orizaba_vmf_eco,die_area_um2,64791.4
orizaba_vmf_eco,excepted_endpoints,4801
orizaba_vmf_eco,exceptions,23
orizaba_vmf_eco,hold_slack_ns,0.009526
orizaba_vmf_eco,max_delays_ns,8.2145
orizaba_vmf_eco,period_ns,0.851
orizaba_vmf_eco,power_mw,166.462
orizaba_vmf_eco,setup_slack_ns,0.014553
orizaba_vmf_eco,synth_cells,85852
orizaba_vmf_eco,timed_endpoints,85324
orizaba_vmf_eco,wire_length_um,784949
