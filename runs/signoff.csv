name,figure,value
pcc,bench_b2b_end_ns,855605
pcc,bench_b2b_start_ns,562755
pcc,bench_bist_end_ns,103094
pcc,bench_bist_start_ns,854
pcc,bench_pass0_cycles,20793
pcc,bench_pass_cycles,29285
pcc,bench_passes_per_frame,2
pcc,bench_turnaround_cycles,9049
pcc,cell_area_um2,1.35232e+06
pcc,core_area_um2,4.4791e+06
pcc,die_area_um2,4.59741e+06
pcc,excepted_endpoints,24856
pcc,exceptions,13
pcc,hold_slack_ns,0.084507
pcc,max_delays_ns,50
pcc,period_ns,10
pcc,power_mw,74.1665
pcc,setup_slack_ns,1.58729
pcc,synth_cells,61930
pcc,timed_endpoints,76449
pcc,wire_length_um,4.75418e+06
