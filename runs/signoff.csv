name,figure,value
caroni_imd,bench_cycles,39889
caroni_imd,bench_dt16_cycles,3540
caroni_imd,bench_sweep16_cycles,2139
caroni_imd,cell_area_um2,15870.3
caroni_imd,core_area_um2,41242
caroni_imd,die_area_um2,43050.4
caroni_imd,excepted_endpoints,0
caroni_imd,exceptions,1
caroni_imd,hold_slack_ns,0.002227
caroni_imd,period_ns,0.909
caroni_imd,power_mw,107.81
caroni_imd,setup_slack_ns,0.005119
caroni_imd,synth_cells,101600
caroni_imd,timed_endpoints,74993
caroni_imd,wire_length_um,731821
caroni_imd_satd8,bench_cycles,40449
caroni_imd_satd8,bench_dt16_cycles,3659
caroni_imd_satd8,bench_sweep16_cycles,2146
caroni_imd_satd8,cell_area_um2,18624.5
caroni_imd_satd8,core_area_um2,41242
caroni_imd_satd8,die_area_um2,43050.4
caroni_imd_satd8,excepted_endpoints,0
caroni_imd_satd8,exceptions,1
caroni_imd_satd8,hold_slack_ns,0.004546
caroni_imd_satd8,period_ns,0.909
caroni_imd_satd8,power_mw,113.622
caroni_imd_satd8,setup_slack_ns,0.008397
caroni_imd_satd8,synth_cells,117586
caroni_imd_satd8,timed_endpoints,94751
caroni_imd_satd8,wire_length_um,860769
