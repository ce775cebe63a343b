name,figure,value
acr_bank,bench_cycles_per_record,4
acr_bank,bench_sweep_cycles,12326
acr_bank,cell_area_um2,709275
acr_bank,core_area_um2,7.01565e+06
acr_bank,die_area_um2,7.13045e+06
acr_bank,excepted_endpoints,4426
acr_bank,exceptions,16
acr_bank,hold_slack_ns,0.040826
acr_bank,max_delays_ns,12.86
acr_bank,period_ns,12.86
acr_bank,power_mw,162.573
acr_bank,setup_slack_ns,0.855606
acr_bank,synth_cells,57001
acr_bank,timed_endpoints,48172
acr_bank,wire_length_um,5.36214e+06
