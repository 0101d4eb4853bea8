name,figure,value
sae_slice,bench_cycles_per_row,4
sae_slice,bench_cycles_per_row_random,6.115
sae_slice,cell_area_um2,5114.18
sae_slice,core_area_um2,14826.2
sae_slice,die_area_um2,15364.4
sae_slice,excepted_endpoints,0
sae_slice,exceptions,1
sae_slice,hold_slack_ns,0.006722
sae_slice,period_ns,1.111
sae_slice,power_mw,29.9263
sae_slice,setup_slack_ns,0.007576
sae_slice,synth_cells,28057
sae_slice,timed_endpoints,29190
sae_slice,wire_length_um,216412
sae_slice_eco1,bench_cycles_per_row,4
sae_slice_eco1,cell_area_um2,5131.01
sae_slice_eco1,core_area_um2,14826.2
sae_slice_eco1,die_area_um2,15364.4
sae_slice_eco1,eco_cells_added_moved,173
sae_slice_eco1,excepted_endpoints,0
sae_slice_eco1,exceptions,1
sae_slice_eco1,hold_slack_ns,0.006612
sae_slice_eco1,period_ns,1.111
sae_slice_eco1,power_mw,29.9656
sae_slice_eco1,setup_slack_ns,0.004928
sae_slice_eco1,synth_cells,27900
sae_slice_eco1,timed_endpoints,29190
sae_slice_eco1,wire_length_um,217109
sae_top,bench_cycles_per_row,4
sae_top,bench_cycles_per_row_random,6.115
sae_top,cell_area_um2,3324.41
sae_top,core_area_um2,83405.5
sae_top,die_area_um2,84659.5
sae_top,excepted_endpoints,48
sae_top,exceptions,4
sae_top,hold_slack_ns,0.00614
sae_top,max_delays_ns,1.111
sae_top,period_ns,1.111
sae_top,power_mw,140.772
sae_top,setup_slack_ns,0.013128
sae_top,synth_cells,15108
sae_top,timed_endpoints,24266
sae_top,wire_length_um,289571
sae_top_eco2,bench_cycles_per_row,4
sae_top_eco2,cell_area_um2,3335.15
sae_top_eco2,core_area_um2,83405.5
sae_top_eco2,die_area_um2,84659.5
sae_top_eco2,eco_cells_added_moved,93
sae_top_eco2,excepted_endpoints,48
sae_top_eco2,exceptions,4
sae_top_eco2,hold_slack_ns,0.006139
sae_top_eco2,max_delays_ns,1.111
sae_top_eco2,period_ns,1.111
sae_top_eco2,power_mw,140.94
sae_top_eco2,setup_slack_ns,0.016039
sae_top_eco2,synth_cells,15302
sae_top_eco2,timed_endpoints,24298
sae_top_eco2,wire_length_um,291926
