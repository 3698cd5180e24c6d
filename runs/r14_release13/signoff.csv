name,figure,value
vmu_chip,bench_bist_cycles,5147
vmu_chip,bench_cycles,2.6368e+06
vmu_chip,bench_lane_cycles,16
vmu_chip,cell_area_um2,1.14362e+06
vmu_chip,core_area_um2,3.58515e+06
vmu_chip,die_area_um2,7.04372e+06
vmu_chip,excepted_endpoints,1680
vmu_chip,exceptions,19
vmu_chip,hold_slack_ns,0.031703
vmu_chip,max_delays_ns,8.68
vmu_chip,multicycles,37
vmu_chip,period_ns,8.68
vmu_chip,power_mw,70.558
vmu_chip,setup_slack_ns,0.109107
vmu_chip,synth_cells,61388
vmu_chip,timed_endpoints,87665
vmu_chip,wire_length_um,4.71525e+06
vmu_chip_eco1,bench_bist_cycles,5147
vmu_chip_eco1,bench_cycles,2.6368e+06
vmu_chip_eco1,bench_lane_cycles,16
vmu_chip_eco1,cell_area_um2,1.13806e+06
vmu_chip_eco1,core_area_um2,3.58515e+06
vmu_chip_eco1,die_area_um2,7.04372e+06
vmu_chip_eco1,excepted_endpoints,1708
vmu_chip_eco1,exceptions,19
vmu_chip_eco1,hold_slack_ns,0.040168
vmu_chip_eco1,max_delays_ns,8.68
vmu_chip_eco1,multicycles,37
vmu_chip_eco1,period_ns,8.68
vmu_chip_eco1,power_mw,70.499
vmu_chip_eco1,setup_slack_ns,0.059124
vmu_chip_eco1,synth_cells,61387
vmu_chip_eco1,timed_endpoints,90920
vmu_chip_eco1,wire_length_um,4.35215e+06
