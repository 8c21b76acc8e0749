name,figure,value
dcr_channel,bench_cycles,29132
dcr_channel,bench_samples_per_cycle,8
dcr_channel,bench_steer_latency_cycles,10
dcr_channel,cell_area_um2,561579
dcr_channel,core_area_um2,1.80278e+06
dcr_channel,die_area_um2,1.8304e+06
dcr_channel,excepted_endpoints,1528
dcr_channel,exceptions,4
dcr_channel,hold_slack_ns,0.075951
dcr_channel,max_delays_ns,55
dcr_channel,period_ns,7.499
dcr_channel,power_mw,30.3137
dcr_channel,setup_slack_ns,0.463851
dcr_channel,synth_cells,30535
dcr_channel,timed_endpoints,17450
dcr_channel,wire_length_um,1.65021e+06
pitcairn_dcr,bench_cycles,29132
pitcairn_dcr,bench_samples_per_cycle,8
pitcairn_dcr,bench_steer_latency_cycles,10
pitcairn_dcr,cell_area_um2,648637
pitcairn_dcr,core_area_um2,9.38308e+06
pitcairn_dcr,die_area_um2,9.5048e+06
pitcairn_dcr,excepted_endpoints,3148
pitcairn_dcr,exceptions,27
pitcairn_dcr,hold_slack_ns,0.033966
pitcairn_dcr,max_delays_ns,74.999
pitcairn_dcr,period_ns,7.5
pitcairn_dcr,power_mw,173.483
pitcairn_dcr,setup_slack_ns,0.585781
pitcairn_dcr,synth_cells,29528
pitcairn_dcr,timed_endpoints,24306
pitcairn_dcr,wire_length_um,2.11496e+06
