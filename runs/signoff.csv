name,figure,value
obelisk_pfu,bench_cycles,20340
obelisk_pfu,bench_fill_to_element_cycles,6
obelisk_pfu,bench_resident_elements_per_cycle,8
obelisk_pfu,bench_sustained_elements_per_cycle,7.909
obelisk_pfu,bench_workload_end_ns,23579.4
obelisk_pfu,bench_workload_start_ns,57.036
obelisk_pfu,cell_area_um2,6009.26
obelisk_pfu,core_area_um2,160744
obelisk_pfu,die_area_um2,162587
obelisk_pfu,excepted_endpoints,8
obelisk_pfu,exceptions,3
obelisk_pfu,hold_slack_ns,-0.001439
obelisk_pfu,max_delays_ns,1.176
obelisk_pfu,period_ns,1.176
obelisk_pfu,power_mw,423.845
obelisk_pfu,setup_slack_ns,0.008578
obelisk_pfu,synth_cells,22509
obelisk_pfu,timed_endpoints,48694
obelisk_pfu,wire_length_um,1.47524e+06
pfu_lane,bench_cycles,20340
pfu_lane,bench_fill_to_element_cycles,6
pfu_lane,bench_resident_elements_per_cycle,8
pfu_lane,bench_sustained_elements_per_cycle,7.909
pfu_lane,bench_workload_end_ns,23579.4
pfu_lane,bench_workload_start_ns,57.036
pfu_lane,cell_area_um2,4195.4
pfu_lane,core_area_um2,13753.3
pfu_lane,die_area_um2,14265.5
pfu_lane,excepted_endpoints,0
pfu_lane,exceptions,1
pfu_lane,hold_slack_ns,0.009783
pfu_lane,period_ns,1.176
pfu_lane,power_mw,50.191
pfu_lane,setup_slack_ns,0.036227
pfu_lane,synth_cells,20440
pfu_lane,timed_endpoints,31678
pfu_lane,wire_length_um,237451
pfu_lane_eco,bench_cycles,20340
pfu_lane_eco,bench_fill_to_element_cycles,6
pfu_lane_eco,bench_resident_elements_per_cycle,8
pfu_lane_eco,bench_sustained_elements_per_cycle,7.909
pfu_lane_eco,bench_workload_end_ns,23579.4
pfu_lane_eco,bench_workload_start_ns,57.036
pfu_lane_eco,cell_area_um2,4293.31
pfu_lane_eco,core_area_um2,13753.3
pfu_lane_eco,die_area_um2,14265.5
pfu_lane_eco,eco_changed_fraction,0.0934245
pfu_lane_eco,excepted_endpoints,0
pfu_lane_eco,exceptions,1
pfu_lane_eco,hold_slack_ns,0.010617
pfu_lane_eco,period_ns,1.176
pfu_lane_eco,power_mw,50.2824
pfu_lane_eco,setup_slack_ns,0.026091
pfu_lane_eco,synth_cells,20440
pfu_lane_eco,timed_endpoints,31678
pfu_lane_eco,wire_length_um,242023
