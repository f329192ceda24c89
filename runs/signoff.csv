name,figure,value
trf,bench_cycles_per_track,72
trf,bench_workload_end_ns,973203
trf,bench_workload_start_ns,73203.1
trf,cell_area_um2,835026
trf,core_area_um2,3.23365e+06
trf,die_area_um2,3.31173e+06
trf,excepted_endpoints,260
trf,exceptions,12
trf,hold_slack_ns,0.052056
trf,max_delays_ns,28.5
trf,period_ns,12.5
trf,power_mw,136.566
trf,setup_slack_ns,-2.06922
trf,synth_cells,97191
trf,timed_endpoints,38996
trf,tracks_per_us,1.11111
trf,wire_length_um,3.54107e+06
trf_eco1,bench_cycles_per_track,72
trf_eco1,bench_workload_end_ns,973203
trf_eco1,bench_workload_start_ns,73203.1
trf_eco1,cell_area_um2,837676
trf_eco1,core_area_um2,3.23365e+06
trf_eco1,die_area_um2,3.31173e+06
trf_eco1,excepted_endpoints,260
trf_eco1,exceptions,12
trf_eco1,hold_slack_ns,0.049144
trf_eco1,max_delays_ns,28.5
trf_eco1,period_ns,12.5
trf_eco1,power_mw,137.259
trf_eco1,setup_slack_ns,-8.93366
trf_eco1,synth_cells,98788
trf_eco1,timed_endpoints,39198
trf_eco1,tracks_per_us,1.11111
trf_eco1,wire_length_um,3.60108e+06
trf_eco2,bench_cycles_per_track,72
trf_eco2,bench_workload_end_ns,973203
trf_eco2,bench_workload_start_ns,73203.1
trf_eco2,cell_area_um2,839082
trf_eco2,core_area_um2,3.23365e+06
trf_eco2,die_area_um2,3.31173e+06
trf_eco2,excepted_endpoints,262
trf_eco2,exceptions,12
trf_eco2,hold_slack_ns,-1.52765
trf_eco2,max_delays_ns,28.5
trf_eco2,period_ns,12.5
trf_eco2,power_mw,137.41
trf_eco2,setup_slack_ns,-9.6576
trf_eco2,synth_cells,98901
trf_eco2,timed_endpoints,39300
trf_eco2,tracks_per_us,1.11111
trf_eco2,wire_length_um,3.62657e+06
