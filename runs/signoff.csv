name,figure,value
dpd_adapt,bench_update_cycles,198
dpd_adapt,cell_area_um2,1.58068e+06
dpd_adapt,core_area_um2,3.30574e+06
dpd_adapt,die_area_um2,3.38662e+06
dpd_adapt,excepted_endpoints,38088
dpd_adapt,exceptions,17
dpd_adapt,hold_slack_ns,0.064373
dpd_adapt,max_delays_ns,67.14
dpd_adapt,period_ns,7.14
dpd_adapt,power_mw,77.6219
dpd_adapt,setup_slack_ns,0.12146
dpd_adapt,synth_cells,80698
dpd_adapt,timed_endpoints,61597
dpd_adapt,wire_length_um,6.15823e+06
dpd_adapt_eco1,bench_update_cycles,198
dpd_adapt_eco1,cell_area_um2,1.5537e+06
dpd_adapt_eco1,core_area_um2,3.30574e+06
dpd_adapt_eco1,die_area_um2,3.38662e+06
dpd_adapt_eco1,excepted_endpoints,1748
dpd_adapt_eco1,exceptions,16
dpd_adapt_eco1,hold_slack_ns,0.044857
dpd_adapt_eco1,max_delays_ns,27.14
dpd_adapt_eco1,period_ns,7.14
dpd_adapt_eco1,power_mw,91.0392
dpd_adapt_eco1,setup_slack_ns,0.278822
dpd_adapt_eco1,synth_cells,86996
dpd_adapt_eco1,timed_endpoints,48781
dpd_adapt_eco1,wire_length_um,5.53026e+06
dpd_adapt_eco2,bench_update_cycles,198
dpd_adapt_eco2,cell_area_um2,1.58695e+06
dpd_adapt_eco2,core_area_um2,3.30574e+06
dpd_adapt_eco2,die_area_um2,3.38662e+06
dpd_adapt_eco2,excepted_endpoints,38088
dpd_adapt_eco2,exceptions,17
dpd_adapt_eco2,hold_slack_ns,0.051373
dpd_adapt_eco2,max_delays_ns,67.14
dpd_adapt_eco2,period_ns,7.14
dpd_adapt_eco2,power_mw,78.5193
dpd_adapt_eco2,setup_slack_ns,0.360503
dpd_adapt_eco2,synth_cells,81569
dpd_adapt_eco2,timed_endpoints,61597
dpd_adapt_eco2,wire_length_um,6.36143e+06
