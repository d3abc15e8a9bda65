name,figure,value
rbu,bench_cycles,8967
rbu,bench_lookups_per_cycle,1
rbu,bench_mixed_lookups_per_cycle,0.239
rbu,bench_refs_per_cycle,4
rbu,bench_steady_end_ns,9709
rbu,bench_steady_start_ns,4154
rbu,cell_area_um2,6260.05
rbu,core_area_um2,20524.9
rbu,die_area_um2,21097.8
rbu,excepted_endpoints,8
rbu,exceptions,6
rbu,hold_slack_ns,0.007553
rbu,max_delays_ns,1.111
rbu,period_ns,1.111
rbu,power_mw,67.1726
rbu,setup_slack_ns,0.00838
rbu,synth_cells,43770
rbu,timed_endpoints,26492
rbu,wire_length_um,505980
rbu_eco,bench_cycles,8947
rbu_eco,bench_lookups_per_cycle,1
rbu_eco,bench_mixed_lookups_per_cycle,0.236
rbu_eco,bench_refs_per_cycle,4
rbu_eco,bench_steady_end_ns,9729
rbu_eco,bench_steady_start_ns,4174
rbu_eco,cell_area_um2,6277.27
rbu_eco,core_area_um2,20524.9
rbu_eco,die_area_um2,21097.8
rbu_eco,excepted_endpoints,8
rbu_eco,exceptions,6
rbu_eco,hold_slack_ns,0.007553
rbu_eco,max_delays_ns,1.111
rbu_eco,period_ns,1.111
rbu_eco,power_mw,67.1691
rbu_eco,setup_slack_ns,0.005224
rbu_eco,synth_cells,44129
rbu_eco,timed_endpoints,26572
rbu_eco,wire_length_um,508069
rbu_revc,bench_cycles,8947
rbu_revc,bench_lookups_per_cycle,1
rbu_revc,bench_mixed_lookups_per_cycle,0.236
rbu_revc,bench_refs_per_cycle,4
rbu_revc,bench_steady_end_ns,9729
rbu_revc,bench_steady_start_ns,4174
rbu_revc,cell_area_um2,6277.27
rbu_revc,core_area_um2,20524.9
rbu_revc,die_area_um2,21097.8
rbu_revc,excepted_endpoints,8
rbu_revc,exceptions,6
rbu_revc,hold_slack_ns,0.007552
rbu_revc,max_delays_ns,1.111
rbu_revc,period_ns,1.111
rbu_revc,power_mw,67.1704
rbu_revc,setup_slack_ns,0.005216
rbu_revc,synth_cells,42535
rbu_revc,timed_endpoints,26574
rbu_revc,wire_length_um,508540
