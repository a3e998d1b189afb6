name,figure,value
venc,bench_first_sample_ns,1893.5
venc,bench_idle_end_ns,501711
venc,bench_idle_start_ns,331511
venc,bench_last_sample_ns,524722
venc,bench_samples_per_cycle,1.00003
venc,cell_area_um2,1.05957e+06
venc,core_area_um2,3.77785e+06
venc,die_area_um2,3.86297e+06
venc,excepted_endpoints,20042
venc,exceptions,16
venc,hold_slack_ns,0.06806
venc,max_delays_ns,8.51
venc,period_ns,8.51
venc,power_mw,19.699
venc,setup_slack_ns,1.10122
venc,synth_cells,39756
venc,timed_endpoints,61439
venc,wire_length_um,4.11682e+06
venc-eco,bench_first_sample_ns,1893.5
venc-eco,bench_idle_end_ns,501711
venc-eco,bench_idle_start_ns,331511
venc-eco,bench_last_sample_ns,524722
venc-eco,bench_samples_per_cycle,1.00003
venc-eco,cell_area_um2,1.0866e+06
venc-eco,cell_power_mw,19.0975
venc-eco,core_area_um2,3.77785e+06
venc-eco,die_area_um2,3.86297e+06
venc-eco,excepted_endpoints,20042
venc-eco,exceptions,16
venc-eco,hold_slack_ns,0.065288
venc-eco,max_delays_ns,8.51
venc-eco,period_ns,8.51
venc-eco,power_mw,19.5786
venc-eco,setup_slack_ns,1.04336
venc-eco,synth_cells,39756
venc-eco,timed_endpoints,61450
venc-eco,wire_length_um,4.13929e+06
venc-fill,bench_first_sample_ns,1893.5
venc-fill,bench_idle_end_ns,501711
venc-fill,bench_idle_start_ns,331511
venc-fill,bench_last_sample_ns,524722
venc-fill,bench_samples_per_cycle,1.00003
venc-fill,cell_area_um2,1.0866e+06
venc-fill,cell_power_mw,18.1995
venc-fill,core_area_um2,3.77785e+06
venc-fill,die_area_um2,3.86297e+06
venc-fill,excepted_endpoints,20046
venc-fill,exceptions,16
venc-fill,hold_slack_ns,0.065288
venc-fill,max_delays_ns,8.51
venc-fill,period_ns,8.51
venc-fill,power_mw,18.6806
venc-fill,setup_slack_ns,1.04335
venc-fill,synth_cells,39560
venc-fill,timed_endpoints,61454
venc-fill,wire_length_um,4.14319e+06
venc-metal-eco,bench_first_sample_ns,1893.5
venc-metal-eco,bench_idle_end_ns,501711
venc-metal-eco,bench_idle_start_ns,331511
venc-metal-eco,bench_last_sample_ns,524722
venc-metal-eco,bench_samples_per_cycle,1.00003
venc-metal-eco,cell_area_um2,1.0866e+06
venc-metal-eco,cell_power_mw,18.1995
venc-metal-eco,core_area_um2,3.77785e+06
venc-metal-eco,die_area_um2,3.86297e+06
venc-metal-eco,excepted_endpoints,20046
venc-metal-eco,exceptions,16
venc-metal-eco,hold_slack_ns,0.065288
venc-metal-eco,max_delays_ns,8.51
venc-metal-eco,period_ns,8.51
venc-metal-eco,power_mw,18.6806
venc-metal-eco,setup_slack_ns,1.04335
venc-metal-eco,synth_cells,39560
venc-metal-eco,timed_endpoints,61454
venc-metal-eco,wire_length_um,4.14319e+06
venc-release,bench_first_sample_ns,1893.5
venc-release,bench_idle_end_ns,501711
venc-release,bench_idle_start_ns,331511
venc-release,bench_last_sample_ns,524722
venc-release,bench_samples_per_cycle,1.00003
venc-release,cell_area_um2,1.10206e+06
venc-release,cell_power_mw,17.0319
venc-release,core_area_um2,3.77785e+06
venc-release,die_area_um2,3.86297e+06
venc-release,excepted_endpoints,20582
venc-release,exceptions,16
venc-release,hold_slack_ns,0.122459
venc-release,max_delays_ns,8.51
venc-release,period_ns,8.51
venc-release,power_mw,17.5069
venc-release,setup_slack_ns,1.36182
venc-release,synth_cells,41376
venc-release,timed_endpoints,63116
venc-release,wire_length_um,4.24195e+06
venc_130-release,bench_first_sample_ns,1887.9
venc_130-release,bench_idle_end_ns,453545
venc_130-release,bench_idle_start_ns,299745
venc_130-release,bench_last_sample_ns,474338
venc_130-release,bench_samples_per_cycle,1.00003
venc_130-release,cell_area_um2,1.10206e+06
venc_130-release,cell_power_mw,18.8135
venc_130-release,core_area_um2,3.77785e+06
venc_130-release,die_area_um2,3.86297e+06
venc_130-release,excepted_endpoints,20582
venc_130-release,exceptions,16
venc_130-release,hold_slack_ns,0.122459
venc_130-release,max_delays_ns,7.69
venc_130-release,period_ns,7.69
venc_130-release,power_mw,19.3386
venc_130-release,setup_slack_ns,0.541818
venc_130-release,synth_cells,41376
venc_130-release,timed_endpoints,63116
venc_130-release,wire_length_um,4.24195e+06
