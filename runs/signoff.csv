name,figure,value
lzms_engine,bench_burst_mbps,1098
lzms_engine,bench_cycles,27676
lzms_engine,bench_incompressible_mbps,3201.8
lzms_engine,cell_area_um2,4040.35
lzms_engine,core_area_um2,36872.8
lzms_engine,die_area_um2,37727.9
lzms_engine,excepted_endpoints,0
lzms_engine,exceptions,2
lzms_engine,hold_slack_ns,0.010321
lzms_engine,period_ns,1.176
lzms_engine,power_mw,97.9659
lzms_engine,setup_slack_ns,0.081956
lzms_engine,synth_cells,20064
lzms_engine,timed_endpoints,25104
lzms_engine,wire_length_um,279952
lzms_top,bench_burst_mbps,1098
lzms_top,bench_cycles,27676
lzms_top,bench_incompressible_mbps,3201.8
lzms_top,cell_area_um2,2928.45
lzms_top,core_area_um2,80499.1
lzms_top,die_area_um2,244133
lzms_top,excepted_endpoints,304
lzms_top,exceptions,10
lzms_top,hold_slack_ns,0.01642
lzms_top,max_delays_ns,1.176
lzms_top,period_ns,1.176
lzms_top,power_mw,428.08
lzms_top,setup_slack_ns,0.130508
lzms_top,synth_cells,11762
lzms_top,timed_endpoints,17117
lzms_top,wire_length_um,370414
