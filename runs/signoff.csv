name,figure,value
ketou_fbc,bench_superblock_cycles,47.346
ketou_fbc,cell_area_um2,9021.13
ketou_fbc,core_area_um2,38616.6
ketou_fbc,die_area_um2,39728.2
ketou_fbc,excepted_endpoints,896
ketou_fbc,exceptions,8
ketou_fbc,hold_slack_ns,-0.002384
ketou_fbc,max_delays_ns,10.8889
ketou_fbc,period_ns,0.888889
ketou_fbc,power_mw,48.9253
ketou_fbc,setup_slack_ns,0.003489
ketou_fbc,synth_cells,50631
ketou_fbc,timed_endpoints,50870
ketou_fbc,wire_length_um,620732
