name,figure,value
stoat_img,bench_engine_width,4
stoat_img,bench_image_cycles,7145
stoat_img,cell_area_um2,845070
stoat_img,core_area_um2,3.25999e+06
stoat_img,die_area_um2,3.36044e+06
stoat_img,die_aspect,1.49976
stoat_img,excepted_endpoints,368
stoat_img,exceptions,18
stoat_img,hold_slack_ns,0.07577
stoat_img,image_cycles_over_budget,-1455
stoat_img,max_delays_ns,17.5
stoat_img,period_ns,7.5
stoat_img,power_mw,74.0923
stoat_img,setup_slack_ns,0.082256
stoat_img,synth_cells,35297
stoat_img,timed_endpoints,27662
stoat_img,wire_length_um,3.9716e+06
stoat_img_eco1,bench_engine_width,4
stoat_img_eco1,bench_image_cycles,7145
stoat_img_eco1,cell_area_um2,845627
stoat_img_eco1,core_area_um2,3.25999e+06
stoat_img_eco1,die_area_um2,3.36044e+06
stoat_img_eco1,die_aspect,1.49976
stoat_img_eco1,eco_instances,50
stoat_img_eco1,eco_instances_touched,50
stoat_img_eco1,excepted_endpoints,368
stoat_img_eco1,exceptions,18
stoat_img_eco1,hold_slack_ns,0.075079
stoat_img_eco1,image_cycles_over_budget,-1455
stoat_img_eco1,max_delays_ns,17.5
stoat_img_eco1,period_ns,7.5
stoat_img_eco1,power_mw,74.1502
stoat_img_eco1,setup_slack_ns,0.082374
stoat_img_eco1,synth_cells,35779
stoat_img_eco1,timed_endpoints,27662
stoat_img_eco1,wire_length_um,3.97827e+06
stoat_img_eco2,bench_engine_width,4
stoat_img_eco2,bench_image_cycles,7145
stoat_img_eco2,cell_area_um2,845861
stoat_img_eco2,core_area_um2,3.25999e+06
stoat_img_eco2,die_area_um2,3.36044e+06
stoat_img_eco2,die_aspect,1.49976
stoat_img_eco2,eco_instances,10
stoat_img_eco2,eco_instances_touched,10
stoat_img_eco2,excepted_endpoints,368
stoat_img_eco2,exceptions,18
stoat_img_eco2,hold_slack_ns,0.075858
stoat_img_eco2,image_cycles_over_budget,-1455
stoat_img_eco2,max_delays_ns,17.5
stoat_img_eco2,period_ns,7.5
stoat_img_eco2,power_mw,74.1677
stoat_img_eco2,setup_slack_ns,0.082388
stoat_img_eco2,synth_cells,35652
stoat_img_eco2,timed_endpoints,27672
stoat_img_eco2,wire_length_um,3.98074e+06
