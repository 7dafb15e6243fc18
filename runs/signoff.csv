name,figure,value
pcc,bench_b2b_end_ns,855605
pcc,bench_b2b_start_ns,562755
pcc,bench_bist_end_ns,103091
pcc,bench_bist_start_ns,851
pcc,bench_pass0_cycles,20793
pcc,bench_pass_cycles,29285
pcc,bench_passes_per_frame,2
pcc,bench_turnaround_cycles,9049
pcc,cell_area_um2,1.34132e+06
pcc,core_area_um2,4.4791e+06
pcc,die_area_um2,4.59741e+06
pcc,excepted_endpoints,25664
pcc,exceptions,13
pcc,hold_slack_ns,0.089331
pcc,max_delays_ns,50
pcc,period_ns,10
pcc,power_mw,44.6282
pcc,setup_slack_ns,1.19665
pcc,synth_cells,57533
pcc,timed_endpoints,77892
pcc,wire_length_um,4.69212e+06
