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
