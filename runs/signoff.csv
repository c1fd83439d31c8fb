name,figure,value
zealand_cde,bench_abort_busy_ring_cycles,4
zealand_cde,bench_capture_reset_busy_ring_cycles,5
zealand_cde,bench_core_reset_busy_ring_cycles,5
zealand_cde,bench_estimate_busy_ring_cycles,5
zealand_cde,bench_fft_cycles,12288
zealand_cde,bench_ingest_cycles,1024
zealand_cde,bench_multipliers,4
zealand_cde,bench_pair_cycles,2048
zealand_cde,bench_start_ready_cycles,4
zealand_cde,bench_trial_cycles,1024
zealand_cde,cell_area_um2,7734.34
zealand_cde,core_area_um2,40186.1
zealand_cde,die_area_um2,42672.9
zealand_cde,excepted_endpoints,1108
zealand_cde,exceptions,12
zealand_cde,fft_issue_bound,49148
zealand_cde,hold_slack_ns,0.005277
zealand_cde,max_delays_ns,0.943
zealand_cde,pair_issue_bound,8188
zealand_cde,period_ns,0.943
zealand_cde,power_mw,99.2014
zealand_cde,setup_slack_ns,0.006547
zealand_cde,synth_cells,51115
zealand_cde,timed_endpoints,26324
zealand_cde,trial_issue_bound,4092
zealand_cde,wire_length_um,582062
