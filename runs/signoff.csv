name,figure,value
rxd,bench_cycles_per_pixel,30
rxd,cell_area_um2,2.99052e+06
rxd,core_area_um2,6.38727e+06
rxd,die_area_um2,6.49804e+06
rxd,die_aspect,1.32888
rxd,excepted_endpoints,150
rxd,exceptions,16
rxd,hold_slack_ns,0.077863
rxd,max_delays_ns,20.667
rxd,period_ns,6.667
rxd,power_mw,104.008
rxd,setup_slack_ns,0.227105
rxd,synth_cells,140459
rxd,timed_endpoints,156458
rxd,wire_length_um,1.03857e+07
rxd_eco,bench_cycles_per_pixel,30
rxd_eco,cell_area_um2,2.99052e+06
rxd_eco,core_area_um2,6.38727e+06
rxd_eco,die_area_um2,6.49804e+06
rxd_eco,die_aspect,1.32888
rxd_eco,excepted_endpoints,150
rxd_eco,exceptions,16
rxd_eco,hold_slack_ns,0.077815
rxd_eco,max_delays_ns,20.667
rxd_eco,period_ns,6.667
rxd_eco,power_mw,104.03
rxd_eco,setup_slack_ns,0.206172
rxd_eco,synth_cells,140547
rxd_eco,timed_endpoints,156527
rxd_eco,wire_length_um,1.04059e+07
