name,figure,value
sae_slice,bench_cycles_per_row,4
sae_slice,bench_cycles_per_row_random,6.159
sae_slice,cell_area_um2,4655.12
sae_slice,core_area_um2,14417.9
sae_slice,die_area_um2,14948.6
sae_slice,excepted_endpoints,0
sae_slice,exceptions,1
sae_slice,hold_slack_ns,0.007189
sae_slice,period_ns,1.111
sae_slice,power_mw,27.7329
sae_slice,setup_slack_ns,0.005615
sae_slice,synth_cells,26051
sae_slice,timed_endpoints,26900
sae_slice,wire_length_um,203442
