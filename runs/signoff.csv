name,figure,value
ppu,bench_cycles,8315
ppu,bench_latency_cycles,155
ppu,bench_records_per_s,1.00779e+06
ppu,cell_area_um2,1.69795e+06
ppu,core_area_um2,5.94882e+06
ppu,die_area_um2,6.29293e+06
ppu,excepted_endpoints,0
ppu,exceptions,1
ppu,hold_slack_ns,0.092772
ppu,period_ns,7.692
ppu,power_mw,113.882
ppu,setup_slack_ns,0.314965
ppu,synth_cells,77367
ppu,timed_endpoints,71681
ppu,wire_length_um,8.77863e+06
ppu_eco2,bench_cycles,8316
ppu_eco2,bench_latency_cycles,155
ppu_eco2,bench_records_per_s,1.00779e+06
ppu_eco2,cell_area_um2,1.69795e+06
ppu_eco2,core_area_um2,5.94882e+06
ppu_eco2,die_area_um2,6.29293e+06
ppu_eco2,excepted_endpoints,0
ppu_eco2,exceptions,1
ppu_eco2,hold_slack_ns,0.092772
ppu_eco2,period_ns,7.692
ppu_eco2,power_mw,113.869
ppu_eco2,setup_slack_ns,0.223632
ppu_eco2,synth_cells,77387
ppu_eco2,timed_endpoints,71704
ppu_eco2,wire_length_um,8.78612e+06
ppu_l4,bench_cycles,13908
ppu_l4,bench_latency_cycles,283
ppu_l4,bench_records_per_s,507833
ppu_l4,cell_area_um2,1.29908e+06
ppu_l4,core_area_um2,5.26679e+06
ppu_l4,die_area_um2,5.59077e+06
ppu_l4,excepted_endpoints,0
ppu_l4,exceptions,1
ppu_l4,hold_slack_ns,0.090169
ppu_l4,period_ns,7.692
ppu_l4,power_mw,66.0587
ppu_l4,setup_slack_ns,0.378999
ppu_l4,synth_cells,56022
ppu_l4,timed_endpoints,59203
ppu_l4,wire_length_um,7.25549e+06
ppu_l4_eco2,bench_cycles,13909
ppu_l4_eco2,bench_latency_cycles,283
ppu_l4_eco2,bench_records_per_s,507833
ppu_l4_eco2,cell_area_um2,1.29908e+06
ppu_l4_eco2,core_area_um2,5.26679e+06
ppu_l4_eco2,die_area_um2,5.59077e+06
ppu_l4_eco2,excepted_endpoints,0
ppu_l4_eco2,exceptions,1
ppu_l4_eco2,hold_slack_ns,0.088921
ppu_l4_eco2,period_ns,7.692
ppu_l4_eco2,power_mw,66.0563
ppu_l4_eco2,setup_slack_ns,0.268852
ppu_l4_eco2,synth_cells,55960
ppu_l4_eco2,timed_endpoints,59226
ppu_l4_eco2,wire_length_um,7.26408e+06
