name,figure,value
dcr_channel,bench_cycles,29132
dcr_channel,bench_samples_per_cycle,8
dcr_channel,bench_steer_latency_cycles,10
dcr_channel,cell_area_um2,560960
dcr_channel,core_area_um2,1.80278e+06
dcr_channel,die_area_um2,1.8304e+06
dcr_channel,excepted_endpoints,1520
dcr_channel,exceptions,4
dcr_channel,hold_slack_ns,0.09097
dcr_channel,max_delays_ns,55
dcr_channel,period_ns,7.499
dcr_channel,power_mw,30.7628
dcr_channel,setup_slack_ns,0.338697
dcr_channel,synth_cells,30827
dcr_channel,timed_endpoints,17687
dcr_channel,wire_length_um,1.65518e+06
pitcairn_dcr,bench_cycles,29132
pitcairn_dcr,bench_samples_per_cycle,8
pitcairn_dcr,bench_steer_latency_cycles,10
pitcairn_dcr,cell_area_um2,657014
pitcairn_dcr,core_area_um2,9.38308e+06
pitcairn_dcr,die_area_um2,9.5048e+06
pitcairn_dcr,excepted_endpoints,3148
pitcairn_dcr,exceptions,27
pitcairn_dcr,hold_slack_ns,0.007097
pitcairn_dcr,max_delays_ns,74.999
pitcairn_dcr,period_ns,7.5
pitcairn_dcr,power_mw,175.658
pitcairn_dcr,setup_slack_ns,0.126001
pitcairn_dcr,synth_cells,29530
pitcairn_dcr,timed_endpoints,24154
pitcairn_dcr,wire_length_um,2.12e+06
