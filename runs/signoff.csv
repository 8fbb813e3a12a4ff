name,figure,value
rast_tile,bench_triangles_per_kcycle_four_views,500
rast_tile,bench_triangles_per_kcycle_two_views,1000
rast_tile,cell_area_um2,4680.85
rast_tile,core_area_um2,8720.91
rast_tile,die_area_um2,9140
rast_tile,excepted_endpoints,0
rast_tile,exceptions,1
rast_tile,hold_slack_ns,0.008812
rast_tile,period_ns,0.909
rast_tile,power_mw,6.37468
rast_tile,setup_slack_ns,0.009882
rast_tile,synth_cells,29742
rast_tile,timed_endpoints,18920
rast_tile,wire_length_um,146342
rast_top,bench_triangles_per_kcycle_four_views,500
rast_top,bench_triangles_per_kcycle_two_views,1000
rast_top,cell_area_um2,5398.93
rast_top,core_area_um2,105222
rast_top,die_area_um2,108339
rast_top,excepted_endpoints,11542
rast_top,exceptions,11
rast_top,hold_slack_ns,0.007204
rast_top,max_delays_ns,0.909
rast_top,multicycles,28
rast_top,period_ns,0.909
rast_top,power_mw,190.997
rast_top,setup_slack_ns,0.021996
rast_top,synth_cells,25555
rast_top,timed_endpoints,34409
rast_top,wire_length_um,605164
rast_top_drained,bench_triangles_per_kcycle_four_views,500
rast_top_drained,bench_triangles_per_kcycle_two_views,1000
rast_top_drained,cell_area_um2,5408.45
rast_top_drained,core_area_um2,105222
rast_top_drained,die_area_um2,108339
rast_top_drained,excepted_endpoints,11546
rast_top_drained,exceptions,11
rast_top_drained,hold_slack_ns,0.007082
rast_top_drained,max_delays_ns,0.909
rast_top_drained,multicycles,28
rast_top_drained,period_ns,0.909
rast_top_drained,power_mw,191.019
rast_top_drained,setup_slack_ns,0.019105
rast_top_drained,synth_cells,25138
rast_top_drained,timed_endpoints,34415
rast_top_drained,wire_length_um,609875
