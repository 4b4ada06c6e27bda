name,figure,value
stoat_img,bench_engine_width,4
stoat_img,bench_image_cycles,7145
stoat_img,cell_area_um2,902296
stoat_img,core_area_um2,3.25999e+06
stoat_img,die_area_um2,3.36044e+06
stoat_img,die_aspect,1.49976
stoat_img,excepted_endpoints,368
stoat_img,exceptions,18
stoat_img,hold_slack_ns,0.04102
stoat_img,image_cycles_over_budget,-1455
stoat_img,max_delays_ns,17.5
stoat_img,period_ns,7.5
stoat_img,power_mw,86.3066
stoat_img,setup_slack_ns,0.044298
stoat_img,synth_cells,35297
stoat_img,timed_endpoints,27662
stoat_img,wire_length_um,4.04709e+06
