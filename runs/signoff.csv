name,figure,value
rxd,bench_cycles_per_pixel,30
rxd,cell_area_um2,2.74502e+06
rxd,core_area_um2,6.38727e+06
rxd,die_area_um2,6.49804e+06
rxd,die_aspect,1.32888
rxd,excepted_endpoints,150
rxd,exceptions,16
rxd,hold_slack_ns,0.07443
rxd,max_delays_ns,20.667
rxd,period_ns,6.667
rxd,power_mw,97.7756
rxd,setup_slack_ns,0.325077
rxd,synth_cells,126390
rxd,timed_endpoints,147314
rxd,wire_length_um,9.68203e+06
rxd_eco,bench_cycles_per_pixel,30
rxd_eco,cell_area_um2,2.74502e+06
rxd_eco,core_area_um2,6.38727e+06
rxd_eco,die_area_um2,6.49804e+06
rxd_eco,die_aspect,1.32888
rxd_eco,excepted_endpoints,150
rxd_eco,exceptions,16
rxd_eco,hold_slack_ns,0.0744
rxd_eco,max_delays_ns,20.667
rxd_eco,period_ns,6.667
rxd_eco,power_mw,97.7926
rxd_eco,setup_slack_ns,0.206499
rxd_eco,synth_cells,126390
rxd_eco,timed_endpoints,147383
rxd_eco,wire_length_um,9.70056e+06
