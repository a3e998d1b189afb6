name,figure,value
venc,bench_first_sample_ns,1885
venc,bench_idle_end_ns,501677
venc,bench_idle_start_ns,331477
venc,bench_last_sample_ns,524714
venc,bench_samples_per_cycle,1.00003
venc,cell_area_um2,1.01978e+06
venc,core_area_um2,3.77785e+06
venc,die_area_um2,3.86297e+06
venc,excepted_endpoints,18496
venc,exceptions,16
venc,hold_slack_ns,0.052178
venc,max_delays_ns,8.51
venc,period_ns,8.51
venc,power_mw,22.1631
venc,setup_slack_ns,1.10249
venc,synth_cells,39923
venc,timed_endpoints,59262
venc,wire_length_um,3.99775e+06
