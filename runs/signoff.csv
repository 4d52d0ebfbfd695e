name,figure,value
mirbat_scl,bench_line_cycles,1920
mirbat_scl,cell_area_um2,836353
mirbat_scl,core_area_um2,4.26712e+06
mirbat_scl,die_area_um2,4.30262e+06
mirbat_scl,excepted_endpoints,160
mirbat_scl,exceptions,23
mirbat_scl,hold_slack_ns,0.06839
mirbat_scl,max_delays_ns,73.468
mirbat_scl,period_ns,10
mirbat_scl,power_mw,58.1594
mirbat_scl,setup_slack_ns,0.259066
mirbat_scl,synth_cells,33104
mirbat_scl,timed_endpoints,30785
mirbat_scl,wire_length_um,3.57424e+06
mirbat_scl_b,bench_line_cycles,1920
mirbat_scl_b,cell_area_um2,840220
mirbat_scl_b,core_area_um2,4.26712e+06
mirbat_scl_b,die_area_um2,4.30262e+06
mirbat_scl_b,excepted_endpoints,160
mirbat_scl_b,exceptions,23
mirbat_scl_b,hold_slack_ns,0.06839
mirbat_scl_b,max_delays_ns,73.468
mirbat_scl_b,period_ns,10
mirbat_scl_b,power_mw,58.3044
mirbat_scl_b,setup_slack_ns,0.259066
mirbat_scl_b,synth_cells,33104
mirbat_scl_b,timed_endpoints,30785
mirbat_scl_b,wire_length_um,3.72869e+06
