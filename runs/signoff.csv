name,figure,value
mstg_site,bench_cycles,16669
mstg_site,bench_edge_fires_per_cycle,112.08
mstg_site,bench_edges_per_cycle,192
mstg_site,bench_link_vectors_per_cycle,1
mstg_site,bench_vectors_per_cycle,1
mstg_site,bench_workload_end_ns,89832
mstg_site,bench_workload_start_ns,17832
mstg_site,cell_area_um2,275323
mstg_site,core_area_um2,538491
mstg_site,die_area_um2,546564
mstg_site,excepted_endpoints,0
mstg_site,exceptions,4
mstg_site,hold_slack_ns,0.056739
mstg_site,period_ns,12
mstg_site,power_mw,25.4888
mstg_site,setup_slack_ns,0.313752
mstg_site,synth_cells,19314
mstg_site,timed_endpoints,23790
mstg_site,wire_length_um,1.22862e+06
mstg_top,bench_cycles,16669
mstg_top,bench_edge_fires_per_cycle,112.08
mstg_top,bench_edges_per_cycle,192
mstg_top,bench_link_vectors_per_cycle,1
mstg_top,bench_vectors_per_cycle,1
mstg_top,bench_workload_end_ns,89832
mstg_top,bench_workload_start_ns,17832
mstg_top,cell_area_um2,405368
mstg_top,core_area_um2,6.83103e+06
mstg_top,die_area_um2,6.94836e+06
mstg_top,excepted_endpoints,11434
mstg_top,exceptions,12
mstg_top,hold_slack_ns,0.09632
mstg_top,max_delays_ns,12
mstg_top,multicycles,3
mstg_top,period_ns,12
mstg_top,power_mw,197.508
mstg_top,setup_slack_ns,0.416131
mstg_top,synth_cells,13499
mstg_top,timed_endpoints,38094
mstg_top,wire_length_um,3.75995e+06
