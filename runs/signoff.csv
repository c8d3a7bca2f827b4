name,figure,value
ppu,bench_cycles,8315
ppu,bench_latency_cycles,155
ppu,bench_records_per_s,1.00779e+06
ppu,cell_area_um2,1.68044e+06
ppu,core_area_um2,5.94882e+06
ppu,die_area_um2,6.29293e+06
ppu,excepted_endpoints,0
ppu,exceptions,1
ppu,hold_slack_ns,0.092725
ppu,period_ns,7.692
ppu,power_mw,113.163
ppu,setup_slack_ns,0.321625
ppu,synth_cells,77358
ppu,timed_endpoints,71711
ppu,wire_length_um,8.62329e+06
ppu_eco2,bench_cycles,8316
ppu_eco2,bench_latency_cycles,155
ppu_eco2,bench_records_per_s,1.00779e+06
ppu_eco2,cell_area_um2,1.68044e+06
ppu_eco2,core_area_um2,5.94882e+06
ppu_eco2,die_area_um2,6.29293e+06
ppu_eco2,excepted_endpoints,0
ppu_eco2,exceptions,1
ppu_eco2,hold_slack_ns,0.092725
ppu_eco2,period_ns,7.692
ppu_eco2,power_mw,113.149
ppu_eco2,setup_slack_ns,0.321645
ppu_eco2,synth_cells,77387
ppu_eco2,timed_endpoints,71734
ppu_eco2,wire_length_um,8.63153e+06
ppu_l4,bench_cycles,13908
ppu_l4,bench_latency_cycles,283
ppu_l4,bench_records_per_s,507833
ppu_l4,cell_area_um2,1.35275e+06
ppu_l4,core_area_um2,5.26679e+06
ppu_l4,die_area_um2,5.59077e+06
ppu_l4,excepted_endpoints,0
ppu_l4,exceptions,1
ppu_l4,hold_slack_ns,0.045206
ppu_l4,period_ns,7.692
ppu_l4,power_mw,66.7856
ppu_l4,setup_slack_ns,0.574963
ppu_l4,synth_cells,56631
ppu_l4,timed_endpoints,59233
ppu_l4,wire_length_um,7.42813e+06
ppu_l4_eco2,bench_cycles,13909
ppu_l4_eco2,bench_latency_cycles,283
ppu_l4_eco2,bench_records_per_s,507833
ppu_l4_eco2,cell_area_um2,1.35275e+06
ppu_l4_eco2,core_area_um2,5.26679e+06
ppu_l4_eco2,die_area_um2,5.59077e+06
ppu_l4_eco2,excepted_endpoints,0
ppu_l4_eco2,exceptions,1
ppu_l4_eco2,hold_slack_ns,0.045206
ppu_l4_eco2,period_ns,7.692
ppu_l4_eco2,power_mw,66.7834
ppu_l4_eco2,setup_slack_ns,0.574945
ppu_l4_eco2,synth_cells,56037
ppu_l4_eco2,timed_endpoints,59256
ppu_l4_eco2,wire_length_um,7.43926e+06
