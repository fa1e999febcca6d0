name,figure,value
rxd,bench_cycles_per_pixel,30
rxd,cell_area_um2,2.5324e+06
rxd,core_area_um2,6.38727e+06
rxd,die_area_um2,6.49804e+06
rxd,die_aspect,1.32888
rxd,excepted_endpoints,150
rxd,exceptions,16
rxd,hold_slack_ns,0.059892
rxd,max_delays_ns,20.667
rxd,period_ns,6.667
rxd,power_mw,82.0855
rxd,setup_slack_ns,0.207058
rxd,synth_cells,108055
rxd,timed_endpoints,140591
rxd,wire_length_um,9.51352e+06
rxd_eco,bench_cycles_per_pixel,30
rxd_eco,cell_area_um2,2.5324e+06
rxd_eco,core_area_um2,6.38727e+06
rxd_eco,die_area_um2,6.49804e+06
rxd_eco,die_aspect,1.32888
rxd_eco,excepted_endpoints,150
rxd_eco,exceptions,16
rxd_eco,hold_slack_ns,0.059873
rxd_eco,max_delays_ns,20.667
rxd_eco,period_ns,6.667
rxd_eco,power_mw,82.1056
rxd_eco,setup_slack_ns,0.207935
rxd_eco,synth_cells,108135
rxd_eco,timed_endpoints,140660
rxd_eco,wire_length_um,9.53173e+06
