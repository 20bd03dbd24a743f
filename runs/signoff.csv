name,figure,value
ifu,bench_bundles_per_cycle,1
ifu,bench_taken_branch_bubbles,1
ifu,bench_workload_end_ns,13408
ifu,bench_workload_start_ns,8442
ifu,cell_area_um2,5431.6
ifu,core_area_um2,18091.7
ifu,die_area_um2,18682.6
ifu,excepted_endpoints,282
ifu,exceptions,11
ifu,hold_slack_ns,0.006301
ifu,max_delays_ns,11.176
ifu,period_ns,1.176
ifu,power_mw,58.868
ifu,setup_slack_ns,0.01411
ifu,synth_cells,35597
ifu,timed_endpoints,37458
ifu,wire_length_um,291755
ifu_predictor,bench_taken_branch_bubbles,1
ifu_predictor,bench_workload_end_ns,13408
ifu_predictor,bench_workload_start_ns,8442
ifu_predictor,cell_area_um2,727.892
ifu_predictor,core_area_um2,3905.11
ifu_predictor,die_area_um2,4180.38
ifu_predictor,excepted_endpoints,0
ifu_predictor,exceptions,2
ifu_predictor,hold_slack_ns,0.012947
ifu_predictor,period_ns,1.176
ifu_predictor,power_mw,20.9286
ifu_predictor,setup_slack_ns,0.003562
ifu_predictor,synth_cells,4860
ifu_predictor,timed_endpoints,3680
ifu_predictor,wire_length_um,34842.7
