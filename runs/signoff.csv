name,figure,value
bluebottle_mcf,bench_cycles_per_block,64
bluebottle_mcf,bench_pixel_lanes,4
bluebottle_mcf,block_interval_x_lanes,256
bluebottle_mcf,cell_area_um2,12370.4
bluebottle_mcf,core_area_um2,49385.4
bluebottle_mcf,die_area_um2,50409.5
bluebottle_mcf,excepted_endpoints,0
bluebottle_mcf,exceptions,4
bluebottle_mcf,hold_slack_ns,0.009909
bluebottle_mcf,period_ns,0.678
bluebottle_mcf,power_mw,148.994
bluebottle_mcf,setup_slack_ns,0.041636
bluebottle_mcf,synth_cells,61699
bluebottle_mcf,timed_endpoints,74202
bluebottle_mcf,wire_length_um,970928
bluebottle_mcf_1600,bench_cycles_per_block,64
bluebottle_mcf_1600,bench_pixel_lanes,4
bluebottle_mcf_1600,block_interval_x_lanes,256
bluebottle_mcf_1600,cell_area_um2,12370.4
bluebottle_mcf_1600,core_area_um2,49385.4
bluebottle_mcf_1600,die_area_um2,50409.5
bluebottle_mcf_1600,excepted_endpoints,0
bluebottle_mcf_1600,exceptions,4
bluebottle_mcf_1600,hold_slack_ns,0.009909
bluebottle_mcf_1600,period_ns,0.625
bluebottle_mcf_1600,power_mw,161.189
bluebottle_mcf_1600,setup_slack_ns,0.008657
bluebottle_mcf_1600,synth_cells,61699
bluebottle_mcf_1600,timed_endpoints,74202
bluebottle_mcf_1600,wire_length_um,970928
