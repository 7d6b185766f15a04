name,figure,value
dpd_adapt,bench_update_cycles,198
dpd_adapt,cell_area_um2,1.55331e+06
dpd_adapt,core_area_um2,3.30574e+06
dpd_adapt,die_area_um2,3.38662e+06
dpd_adapt,excepted_endpoints,1744
dpd_adapt,exceptions,16
dpd_adapt,hold_slack_ns,0.044857
dpd_adapt,max_delays_ns,27.14
dpd_adapt,period_ns,7.14
dpd_adapt,power_mw,91.0229
dpd_adapt,setup_slack_ns,0.278856
dpd_adapt,synth_cells,87300
dpd_adapt,timed_endpoints,48778
dpd_adapt,wire_length_um,5.52654e+06
