name,figure,value
rawenc_plane,bench_row_cycles,1024
rawenc_plane,cell_area_um2,882091
rawenc_plane,core_area_um2,3.18323e+06
rawenc_plane,die_area_um2,3.23827e+06
rawenc_plane,excepted_endpoints,0
rawenc_plane,exceptions,4
rawenc_plane,hold_slack_ns,0.044017
rawenc_plane,period_ns,10
rawenc_plane,power_mw,38.9035
rawenc_plane,setup_slack_ns,0.527235
rawenc_plane,synth_cells,34161
rawenc_plane,timed_endpoints,67992
rawenc_plane,wire_length_um,2.47368e+06
rawenc_top,bench_row_cycles,1024
rawenc_top,cell_area_um2,495429
rawenc_top,core_area_um2,2.10848e+07
rawenc_top,die_area_um2,2.1156e+07
rawenc_top,excepted_endpoints,7546
rawenc_top,exceptions,14
rawenc_top,hold_slack_ns,0.052475
rawenc_top,max_delays_ns,57.5
rawenc_top,period_ns,10
rawenc_top,power_mw,208.689
rawenc_top,setup_slack_ns,0.436629
rawenc_top,synth_cells,23220
rawenc_top,timed_endpoints,33767
rawenc_top,wire_length_um,2.90552e+06
