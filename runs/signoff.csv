name,figure,value
lzms_engine,bench_burst_mbps,1098
lzms_engine,bench_cycles,27676
lzms_engine,bench_incompressible_mbps,3201.8
lzms_engine,cell_area_um2,4094.79
lzms_engine,core_area_um2,35998.2
lzms_engine,die_area_um2,36839.6
lzms_engine,excepted_endpoints,0
lzms_engine,exceptions,2
lzms_engine,hold_slack_ns,0.01126
lzms_engine,period_ns,1.176
lzms_engine,power_mw,98.0239
lzms_engine,setup_slack_ns,0.157991
lzms_engine,synth_cells,20064
lzms_engine,timed_endpoints,25104
lzms_engine,wire_length_um,277939
lzms_engine-blockrep,bench_burst_mbps,1098
lzms_engine-blockrep,bench_cycles,27676
lzms_engine-blockrep,bench_incompressible_mbps,3201.8
lzms_engine-blockrep,cell_area_um2,4097.26
lzms_engine-blockrep,core_area_um2,35998.2
lzms_engine-blockrep,die_area_um2,36839.6
lzms_engine-blockrep,excepted_endpoints,0
lzms_engine-blockrep,exceptions,2
lzms_engine-blockrep,hold_slack_ns,0.01126
lzms_engine-blockrep,period_ns,1.176
lzms_engine-blockrep,power_mw,98.0255
lzms_engine-blockrep,setup_slack_ns,0.157991
lzms_engine-blockrep,synth_cells,20085
lzms_engine-blockrep,timed_endpoints,25124
lzms_engine-blockrep,wire_length_um,278117
lzms_engine-g1000,bench_burst_mbps,1291.3
lzms_engine-g1000,bench_cycles,27896
lzms_engine-g1000,bench_incompressible_mbps,3765.3
lzms_engine-g1000,cell_area_um2,4141.64
lzms_engine-g1000,core_area_um2,35998.2
lzms_engine-g1000,die_area_um2,36839.6
lzms_engine-g1000,excepted_endpoints,0
lzms_engine-g1000,exceptions,2
lzms_engine-g1000,hold_slack_ns,0.015128
lzms_engine-g1000,period_ns,1
lzms_engine-g1000,power_mw,115.337
lzms_engine-g1000,setup_slack_ns,0.062502
lzms_engine-g1000,synth_cells,20255
lzms_engine-g1000,timed_endpoints,25104
lzms_engine-g1000,wire_length_um,282726
lzms_engine-g1000-blockrep,bench_burst_mbps,1291.3
lzms_engine-g1000-blockrep,bench_cycles,27896
lzms_engine-g1000-blockrep,bench_incompressible_mbps,3765.3
lzms_engine-g1000-blockrep,cell_area_um2,4144.1
lzms_engine-g1000-blockrep,core_area_um2,35998.2
lzms_engine-g1000-blockrep,die_area_um2,36839.6
lzms_engine-g1000-blockrep,excepted_endpoints,0
lzms_engine-g1000-blockrep,exceptions,2
lzms_engine-g1000-blockrep,hold_slack_ns,0.011887
lzms_engine-g1000-blockrep,period_ns,1
lzms_engine-g1000-blockrep,power_mw,115.339
lzms_engine-g1000-blockrep,setup_slack_ns,0.062507
lzms_engine-g1000-blockrep,synth_cells,20234
lzms_engine-g1000-blockrep,timed_endpoints,25124
lzms_engine-g1000-blockrep,wire_length_um,282914
lzms_engine-g1000-margin,bench_burst_mbps,1291.3
lzms_engine-g1000-margin,bench_cycles,27896
lzms_engine-g1000-margin,bench_incompressible_mbps,3765.3
lzms_engine-g1000-margin,cell_area_um2,4145.01
lzms_engine-g1000-margin,core_area_um2,35998.2
lzms_engine-g1000-margin,die_area_um2,36839.6
lzms_engine-g1000-margin,excepted_endpoints,0
lzms_engine-g1000-margin,exceptions,2
lzms_engine-g1000-margin,hold_slack_ns,0.015106
lzms_engine-g1000-margin,period_ns,1
lzms_engine-g1000-margin,power_mw,115.34
lzms_engine-g1000-margin,setup_slack_ns,0.036228
lzms_engine-g1000-margin,synth_cells,20324
lzms_engine-g1000-margin,timed_endpoints,25104
lzms_engine-g1000-margin,wire_length_um,282862
lzms_engine-margin,bench_burst_mbps,1098
lzms_engine-margin,bench_cycles,27676
lzms_engine-margin,bench_incompressible_mbps,3201.8
lzms_engine-margin,cell_area_um2,4098.42
lzms_engine-margin,core_area_um2,35998.2
lzms_engine-margin,die_area_um2,36839.6
lzms_engine-margin,excepted_endpoints,0
lzms_engine-margin,exceptions,2
lzms_engine-margin,hold_slack_ns,0.01126
lzms_engine-margin,period_ns,1.176
lzms_engine-margin,power_mw,98.0276
lzms_engine-margin,setup_slack_ns,0.089038
lzms_engine-margin,synth_cells,20454
lzms_engine-margin,timed_endpoints,25104
lzms_engine-margin,wire_length_um,278086
lzms_top,bench_burst_mbps,1098
lzms_top,bench_cycles,27676
lzms_top,bench_incompressible_mbps,3201.8
lzms_top,cell_area_um2,3001.18
lzms_top,core_area_um2,78670.6
lzms_top,die_area_um2,238729
lzms_top,excepted_endpoints,304
lzms_top,exceptions,10
lzms_top,hold_slack_ns,0.015647
lzms_top,max_delays_ns,1.176
lzms_top,period_ns,1.176
lzms_top,power_mw,428.337
lzms_top,setup_slack_ns,0.173726
lzms_top,synth_cells,11731
lzms_top,timed_endpoints,17121
lzms_top,wire_length_um,380311
lzms_top-blockrep,bench_burst_mbps,1098
lzms_top-blockrep,bench_cycles,27676
lzms_top-blockrep,bench_incompressible_mbps,3201.8
lzms_top-blockrep,cell_area_um2,3001.18
lzms_top-blockrep,core_area_um2,78670.6
lzms_top-blockrep,die_area_um2,238729
lzms_top-blockrep,excepted_endpoints,304
lzms_top-blockrep,exceptions,10
lzms_top-blockrep,hold_slack_ns,0.015647
lzms_top-blockrep,max_delays_ns,1.176
lzms_top-blockrep,period_ns,1.176
lzms_top-blockrep,power_mw,428.343
lzms_top-blockrep,setup_slack_ns,0.173726
lzms_top-blockrep,synth_cells,11731
lzms_top-blockrep,timed_endpoints,17129
lzms_top-blockrep,wire_length_um,380311
lzms_top-g1000,bench_burst_mbps,1291.3
lzms_top-g1000,bench_cycles,27896
lzms_top-g1000,bench_incompressible_mbps,3765.3
lzms_top-g1000,cell_area_um2,2901.8
lzms_top-g1000,core_area_um2,78670.6
lzms_top-g1000,die_area_um2,238729
lzms_top-g1000,excepted_endpoints,304
lzms_top-g1000,exceptions,10
lzms_top-g1000,hold_slack_ns,0.009913
lzms_top-g1000,max_delays_ns,1
lzms_top-g1000,period_ns,1
lzms_top-g1000,power_mw,504.266
lzms_top-g1000,setup_slack_ns,0.103055
lzms_top-g1000,synth_cells,11834
lzms_top-g1000,timed_endpoints,17121
lzms_top-g1000,wire_length_um,367302
lzms_top-g1000-blockrep,bench_burst_mbps,1291.3
lzms_top-g1000-blockrep,bench_cycles,27896
lzms_top-g1000-blockrep,bench_incompressible_mbps,3765.3
lzms_top-g1000-blockrep,cell_area_um2,2901.8
lzms_top-g1000-blockrep,core_area_um2,78670.6
lzms_top-g1000-blockrep,die_area_um2,238729
lzms_top-g1000-blockrep,excepted_endpoints,304
lzms_top-g1000-blockrep,exceptions,10
lzms_top-g1000-blockrep,hold_slack_ns,0.009913
lzms_top-g1000-blockrep,max_delays_ns,1
lzms_top-g1000-blockrep,period_ns,1
lzms_top-g1000-blockrep,power_mw,504.274
lzms_top-g1000-blockrep,setup_slack_ns,0.103055
lzms_top-g1000-blockrep,synth_cells,11834
lzms_top-g1000-blockrep,timed_endpoints,17129
lzms_top-g1000-blockrep,wire_length_um,367302
lzms_top-g1000-margin,bench_burst_mbps,1291.3
lzms_top-g1000-margin,bench_cycles,27896
lzms_top-g1000-margin,bench_incompressible_mbps,3765.3
lzms_top-g1000-margin,cell_area_um2,2901.8
lzms_top-g1000-margin,core_area_um2,78670.6
lzms_top-g1000-margin,die_area_um2,238729
lzms_top-g1000-margin,excepted_endpoints,304
lzms_top-g1000-margin,exceptions,10
lzms_top-g1000-margin,hold_slack_ns,0.009913
lzms_top-g1000-margin,max_delays_ns,1
lzms_top-g1000-margin,period_ns,1
lzms_top-g1000-margin,power_mw,504.279
lzms_top-g1000-margin,setup_slack_ns,0.103055
lzms_top-g1000-margin,synth_cells,11834
lzms_top-g1000-margin,timed_endpoints,17121
lzms_top-g1000-margin,wire_length_um,367302
lzms_top-margin,bench_burst_mbps,1098
lzms_top-margin,bench_cycles,27676
lzms_top-margin,bench_incompressible_mbps,3201.8
lzms_top-margin,cell_area_um2,3001.18
lzms_top-margin,core_area_um2,78670.6
lzms_top-margin,die_area_um2,238729
lzms_top-margin,excepted_endpoints,304
lzms_top-margin,exceptions,10
lzms_top-margin,hold_slack_ns,0.015647
lzms_top-margin,max_delays_ns,1.176
lzms_top-margin,period_ns,1.176
lzms_top-margin,power_mw,428.352
lzms_top-margin,setup_slack_ns,0.173726
lzms_top-margin,synth_cells,11731
lzms_top-margin,timed_endpoints,17121
lzms_top-margin,wire_length_um,380311
