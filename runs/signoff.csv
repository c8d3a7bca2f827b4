name,figure,value
ppu,bench_cycles,8315
ppu,bench_latency_cycles,155
ppu,bench_records_per_s,1.00779e+06
ppu,cell_area_um2,1.68839e+06
ppu,core_area_um2,5.94882e+06
ppu,die_area_um2,6.29293e+06
ppu,excepted_endpoints,0
ppu,exceptions,2
ppu,hold_slack_ns,0.067633
ppu,period_ns,7.692
ppu,power_mw,113.696
ppu,setup_slack_ns,0.280089
ppu,synth_cells,77472
ppu,timed_endpoints,55364
ppu,wire_length_um,8.85207e+06
ppu_eco2,bench_cycles,8316
ppu_eco2,bench_latency_cycles,155
ppu_eco2,bench_records_per_s,1.00779e+06
ppu_eco2,cell_area_um2,1.68839e+06
ppu_eco2,core_area_um2,5.94882e+06
ppu_eco2,die_area_um2,6.29293e+06
ppu_eco2,excepted_endpoints,0
ppu_eco2,exceptions,2
ppu_eco2,hold_slack_ns,0.067655
ppu_eco2,period_ns,7.692
ppu_eco2,power_mw,113.682
ppu_eco2,setup_slack_ns,0.280087
ppu_eco2,synth_cells,77268
ppu_eco2,timed_endpoints,55382
ppu_eco2,wire_length_um,8.85876e+06
ppu_l4,bench_cycles,13908
ppu_l4,bench_latency_cycles,283
ppu_l4,bench_records_per_s,507833
ppu_l4,cell_area_um2,1.30122e+06
ppu_l4,core_area_um2,5.26679e+06
ppu_l4,die_area_um2,5.59077e+06
ppu_l4,excepted_endpoints,0
ppu_l4,exceptions,2
ppu_l4,hold_slack_ns,0.099606
ppu_l4,period_ns,7.692
ppu_l4,power_mw,67.2213
ppu_l4,setup_slack_ns,0.29082
ppu_l4,synth_cells,56045
ppu_l4,timed_endpoints,45612
ppu_l4,wire_length_um,7.31148e+06
ppu_l4_eco2,bench_cycles,13909
ppu_l4_eco2,bench_latency_cycles,283
ppu_l4_eco2,bench_records_per_s,507833
ppu_l4_eco2,cell_area_um2,1.30122e+06
ppu_l4_eco2,core_area_um2,5.26679e+06
ppu_l4_eco2,die_area_um2,5.59077e+06
ppu_l4_eco2,excepted_endpoints,0
ppu_l4_eco2,exceptions,2
ppu_l4_eco2,hold_slack_ns,0.099606
ppu_l4_eco2,period_ns,7.692
ppu_l4_eco2,power_mw,67.2211
ppu_l4_eco2,setup_slack_ns,0.290643
ppu_l4_eco2,synth_cells,56208
ppu_l4_eco2,timed_endpoints,45630
ppu_l4_eco2,wire_length_um,7.324e+06
