name,figure,value
mirbat_scl,bench_line_cycles,1920
mirbat_scl,cell_area_um2,835841
mirbat_scl,core_area_um2,4.26712e+06
mirbat_scl,die_area_um2,4.30262e+06
mirbat_scl,excepted_endpoints,160
mirbat_scl,exceptions,23
mirbat_scl,hold_slack_ns,0.06805
mirbat_scl,max_delays_ns,73.468
mirbat_scl,period_ns,10
mirbat_scl,power_mw,58.1201
mirbat_scl,setup_slack_ns,0.24837
mirbat_scl,synth_cells,33069
mirbat_scl,timed_endpoints,30769
mirbat_scl,wire_length_um,3.56834e+06
mirbat_scl_b,bench_line_cycles,1920
mirbat_scl_b,cell_area_um2,839697
mirbat_scl_b,core_area_um2,4.26712e+06
mirbat_scl_b,die_area_um2,4.30262e+06
mirbat_scl_b,excepted_endpoints,160
mirbat_scl_b,exceptions,23
mirbat_scl_b,hold_slack_ns,0.06805
mirbat_scl_b,max_delays_ns,73.468
mirbat_scl_b,period_ns,10
mirbat_scl_b,power_mw,58.2641
mirbat_scl_b,setup_slack_ns,0.245844
mirbat_scl_b,synth_cells,33069
mirbat_scl_b,timed_endpoints,30769
mirbat_scl_b,wire_length_um,3.72295e+06
