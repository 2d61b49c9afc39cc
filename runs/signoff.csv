name,figure,value
canby_minv,bench_inversion_cycles,1037
canby_minv,cell_area_um2,15981.9
canby_minv,core_area_um2,32286.8
canby_minv,die_area_um2,33901.1
canby_minv,excepted_endpoints,8
canby_minv,exceptions,9
canby_minv,hold_slack_ns,0.01126
canby_minv,max_delays_ns,0.943
canby_minv,period_ns,0.943
canby_minv,power_mw,146.469
canby_minv,setup_slack_ns,0.011217
canby_minv,synth_cells,85747
canby_minv,timed_endpoints,72924
canby_minv,wire_length_um,639970
