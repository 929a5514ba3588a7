name,figure,value
bluebottle_mcf,bench_cycles_per_block,64
bluebottle_mcf,bench_pixel_lanes,4
bluebottle_mcf,block_interval_x_lanes,256
bluebottle_mcf,cell_area_um2,12035.7
bluebottle_mcf,core_area_um2,49385.4
bluebottle_mcf,die_area_um2,50409.5
bluebottle_mcf,excepted_endpoints,0
bluebottle_mcf,exceptions,4
bluebottle_mcf,hold_slack_ns,0.007752
bluebottle_mcf,period_ns,0.678
bluebottle_mcf,power_mw,145.154
bluebottle_mcf,setup_slack_ns,0.003018
bluebottle_mcf,synth_cells,59922
bluebottle_mcf,timed_endpoints,71734
bluebottle_mcf,wire_length_um,973175
