name,figure,value
acr_bank,bench_cycles_per_record,4
acr_bank,bench_sweep_cycles,12326
acr_bank,cell_area_um2,716468
acr_bank,core_area_um2,7.01565e+06
acr_bank,die_area_um2,7.13045e+06
acr_bank,excepted_endpoints,4450
acr_bank,exceptions,16
acr_bank,hold_slack_ns,0.054483
acr_bank,max_delays_ns,12.86
acr_bank,period_ns,12.86
acr_bank,power_mw,166.01
acr_bank,setup_slack_ns,0.206229
acr_bank,synth_cells,56934
acr_bank,timed_endpoints,48280
acr_bank,wire_length_um,5.42768e+06
