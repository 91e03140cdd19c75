name,figure,value
subband_convolver,bench_cycles,26399
subband_convolver,bench_output_samples_per_cycle,1
subband_convolver,bench_pipeline_stages,33
subband_convolver,cell_area_um2,7566.25
subband_convolver,core_area_um2,19200.1
subband_convolver,die_area_um2,20883.9
subband_convolver,excepted_endpoints,88
subband_convolver,exceptions,9
subband_convolver,hold_slack_ns,0.002656
subband_convolver,max_delays_ns,10.889
subband_convolver,period_ns,0.889
subband_convolver,power_mw,56.4022
subband_convolver,setup_slack_ns,0.029727
subband_convolver,synth_cells,41988
subband_convolver,timed_endpoints,41700
subband_convolver,wire_length_um,223506
subband_convolver_1g25,bench_cycles,28797
subband_convolver_1g25,bench_output_samples_per_cycle,1
subband_convolver_1g25,bench_pipeline_stages,33
subband_convolver_1g25,cell_area_um2,7537
subband_convolver_1g25,core_area_um2,19200.1
subband_convolver_1g25,die_area_um2,20883.9
subband_convolver_1g25,excepted_endpoints,108
subband_convolver_1g25,exceptions,9
subband_convolver_1g25,hold_slack_ns,0.015572
subband_convolver_1g25,max_delays_ns,10.8
subband_convolver_1g25,period_ns,0.8
subband_convolver_1g25,power_mw,62.9535
subband_convolver_1g25,setup_slack_ns,0.030697
subband_convolver_1g25,synth_cells,41690
subband_convolver_1g25,timed_endpoints,41758
subband_convolver_1g25,wire_length_um,221956
subband_convolver_1g25_supply,bench_cycles,28797
subband_convolver_1g25_supply,bench_output_samples_per_cycle,1
subband_convolver_1g25_supply,bench_pipeline_stages,33
subband_convolver_1g25_supply,cell_area_um2,7537
subband_convolver_1g25_supply,core_area_um2,19200.1
subband_convolver_1g25_supply,die_area_um2,20883.9
subband_convolver_1g25_supply,excepted_endpoints,108
subband_convolver_1g25_supply,exceptions,9
subband_convolver_1g25_supply,hold_slack_ns,0.015573
subband_convolver_1g25_supply,max_delays_ns,10.8
subband_convolver_1g25_supply,period_ns,0.8
subband_convolver_1g25_supply,power_mw,62.9551
subband_convolver_1g25_supply,setup_slack_ns,0.030697
subband_convolver_1g25_supply,synth_cells,41690
subband_convolver_1g25_supply,timed_endpoints,41758
subband_convolver_1g25_supply,wire_length_um,222298
subband_convolver_compact,bench_cycles,26433
subband_convolver_compact,bench_output_samples_per_cycle,1
subband_convolver_compact,bench_pipeline_stages,33
subband_convolver_compact,cell_area_um2,7610.99
subband_convolver_compact,core_area_um2,15967.8
subband_convolver_compact,die_area_um2,17490.1
subband_convolver_compact,excepted_endpoints,108
subband_convolver_compact,exceptions,9
subband_convolver_compact,hold_slack_ns,0.016239
subband_convolver_compact,max_delays_ns,10.889
subband_convolver_compact,period_ns,0.889
subband_convolver_compact,power_mw,56.5054
subband_convolver_compact,setup_slack_ns,0.025599
subband_convolver_compact,synth_cells,41714
subband_convolver_compact,timed_endpoints,41702
subband_convolver_compact,wire_length_um,221016
subband_convolver_eco,bench_cycles,26433
subband_convolver_eco,bench_output_samples_per_cycle,1
subband_convolver_eco,bench_pipeline_stages,33
subband_convolver_eco,cell_area_um2,7581.56
subband_convolver_eco,core_area_um2,19200.1
subband_convolver_eco,die_area_um2,20883.9
subband_convolver_eco,excepted_endpoints,108
subband_convolver_eco,exceptions,9
subband_convolver_eco,hold_slack_ns,0.013991
subband_convolver_eco,max_delays_ns,10.889
subband_convolver_eco,period_ns,0.889
subband_convolver_eco,power_mw,56.402
subband_convolver_eco,setup_slack_ns,0.029715
subband_convolver_eco,synth_cells,41714
subband_convolver_eco,timed_endpoints,41722
subband_convolver_eco,wire_length_um,224787
subband_convolver_eight_pages,bench_cycles,26433
subband_convolver_eight_pages,bench_output_samples_per_cycle,1
subband_convolver_eight_pages,bench_pipeline_stages,33
subband_convolver_eight_pages,cell_area_um2,7610.7
subband_convolver_eight_pages,core_area_um2,15967.8
subband_convolver_eight_pages,die_area_um2,17490.1
subband_convolver_eight_pages,excepted_endpoints,116
subband_convolver_eight_pages,exceptions,9
subband_convolver_eight_pages,hold_slack_ns,0.015321
subband_convolver_eight_pages,max_delays_ns,10.889
subband_convolver_eight_pages,period_ns,0.889
subband_convolver_eight_pages,power_mw,62.3215
subband_convolver_eight_pages,setup_slack_ns,0.027091
subband_convolver_eight_pages,synth_cells,41774
subband_convolver_eight_pages,timed_endpoints,41878
subband_convolver_eight_pages,wire_length_um,220915
subband_convolver_low_power,bench_cycles,26433
subband_convolver_low_power,bench_output_samples_per_cycle,1
subband_convolver_low_power,bench_pipeline_stages,33
subband_convolver_low_power,cell_area_um2,7596.97
subband_convolver_low_power,core_area_um2,15967.8
subband_convolver_low_power,die_area_um2,17490.1
subband_convolver_low_power,excepted_endpoints,108
subband_convolver_low_power,exceptions,9
subband_convolver_low_power,hold_slack_ns,0.015058
subband_convolver_low_power,max_delays_ns,10.889
subband_convolver_low_power,period_ns,0.889
subband_convolver_low_power,power_mw,36.7042
subband_convolver_low_power,setup_slack_ns,0.027481
subband_convolver_low_power,synth_cells,41794
subband_convolver_low_power,timed_endpoints,41802
subband_convolver_low_power,wire_length_um,222079
subband_convolver_supply,bench_cycles,26433
subband_convolver_supply,bench_output_samples_per_cycle,1
subband_convolver_supply,bench_pipeline_stages,33
subband_convolver_supply,cell_area_um2,7580.39
subband_convolver_supply,core_area_um2,19200.1
subband_convolver_supply,die_area_um2,20883.9
subband_convolver_supply,excepted_endpoints,108
subband_convolver_supply,exceptions,9
subband_convolver_supply,hold_slack_ns,0.013744
subband_convolver_supply,max_delays_ns,10.889
subband_convolver_supply,period_ns,0.889
subband_convolver_supply,power_mw,56.4021
subband_convolver_supply,setup_slack_ns,0.029658
subband_convolver_supply,synth_cells,41714
subband_convolver_supply,timed_endpoints,41722
subband_convolver_supply,wire_length_um,224775
