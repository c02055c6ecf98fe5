name,figure,value
engine-base,bench_elements_per_cycle,32
engine-base,bench_lanes,8
engine-base,bench_latency_cycles,20
engine-base,cell_area_um2,12251.1
engine-base,core_area_um2,214760
engine-base,die_area_um2,216852
engine-base,excepted_endpoints,912
engine-base,exceptions,18
engine-base,hold_slack_ns,0.002209
engine-base,max_delays_ns,0.96
engine-base,period_ns,0.64
engine-base,power_mw,879.765
engine-base,setup_slack_ns,0.000656
engine-base,synth_cells,37219
engine-base,throughput_ratio,1
engine-base,timed_endpoints,81367
engine-base,wire_length_um,784124
engine-eco,bench_elements_per_cycle,32
engine-eco,bench_lanes,8
engine-eco,bench_latency_cycles,20
engine-eco,cell_area_um2,12513.5
engine-eco,core_area_um2,214760
engine-eco,die_area_um2,216852
engine-eco,eco_cells,130
engine-eco,excepted_endpoints,756
engine-eco,exceptions,16
engine-eco,hold_slack_ns,0.003877
engine-eco,max_delays_ns,0.64
engine-eco,period_ns,0.64
engine-eco,power_mw,878.418
engine-eco,setup_slack_ns,0.003833
engine-eco,synth_cells,37000
engine-eco,throughput_ratio,1
engine-eco,timed_endpoints,81354
engine-eco,wire_length_um,784680
pair_switch-base,bench_elements_per_cycle,32
pair_switch-base,bench_lanes,8
pair_switch-base,bench_latency_cycles,20
pair_switch-base,cell_area_um2,7240.85
pair_switch-base,core_area_um2,16105.9
pair_switch-base,die_area_um2,17042
pair_switch-base,excepted_endpoints,0
pair_switch-base,exceptions,2
pair_switch-base,hold_slack_ns,0.006652
pair_switch-base,period_ns,0.64
pair_switch-base,power_mw,174.573
pair_switch-base,setup_slack_ns,0.018205
pair_switch-base,synth_cells,26100
pair_switch-base,timed_endpoints,43794
pair_switch-base,wire_length_um,512260
pair_switch-eco,bench_elements_per_cycle,32
pair_switch-eco,bench_lanes,8
pair_switch-eco,bench_latency_cycles,20
pair_switch-eco,cell_area_um2,7240.85
pair_switch-eco,core_area_um2,16105.9
pair_switch-eco,die_area_um2,17042
pair_switch-eco,eco_cells,0
pair_switch-eco,excepted_endpoints,0
pair_switch-eco,exceptions,2
pair_switch-eco,hold_slack_ns,0.006652
pair_switch-eco,period_ns,0.64
pair_switch-eco,power_mw,174.533
pair_switch-eco,setup_slack_ns,0.018205
pair_switch-eco,synth_cells,26100
pair_switch-eco,timed_endpoints,43794
pair_switch-eco,wire_length_um,512260
slice-base,bench_elements_per_cycle,32
slice-base,bench_lanes,8
slice-base,bench_latency_cycles,20
slice-base,cell_area_um2,14712.9
slice-base,core_area_um2,38155.3
slice-base,die_area_um2,39004.4
slice-base,excepted_endpoints,0
slice-base,exceptions,2
slice-base,hold_slack_ns,0.003744
slice-base,period_ns,0.64
slice-base,power_mw,166.508
slice-base,setup_slack_ns,0.002709
slice-base,synth_cells,67655
slice-base,timed_endpoints,89516
slice-base,wire_length_um,549593
slice-eco,bench_elements_per_cycle,32
slice-eco,bench_lanes,8
slice-eco,bench_latency_cycles,20
slice-eco,cell_area_um2,14716.1
slice-eco,core_area_um2,38155.3
slice-eco,die_area_um2,39004.4
slice-eco,eco_cells,42
slice-eco,excepted_endpoints,0
slice-eco,exceptions,2
slice-eco,hold_slack_ns,0.003744
slice-eco,period_ns,0.64
slice-eco,power_mw,166.289
slice-eco,setup_slack_ns,0.001582
slice-eco,synth_cells,68148
slice-eco,timed_endpoints,89528
slice-eco,wire_length_um,550048
