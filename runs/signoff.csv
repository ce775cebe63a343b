name,figure,value
acr_bank,bench_cycles_per_record,4
acr_bank,bench_sweep_cycles,11304
acr_bank,cell_area_um2,675608
acr_bank,core_area_um2,7.01565e+06
acr_bank,die_area_um2,7.13045e+06
acr_bank,excepted_endpoints,4052
acr_bank,exceptions,16
acr_bank,hold_slack_ns,0.006606
acr_bank,max_delays_ns,12.86
acr_bank,period_ns,12.86
acr_bank,power_mw,140.535
acr_bank,setup_slack_ns,-2.4065
acr_bank,synth_cells,54337
acr_bank,timed_endpoints,40147
acr_bank,wire_length_um,5.09773e+06
