name,figure,value
rfe,bench_first_row_latency,12
rfe,bench_luma16_cycles,23
rfe,bench_luma16_shared_cycles,46
rfe,cell_area_um2,9093.75
rfe,core_area_um2,50441
rfe,die_area_um2,52633.8
rfe,excepted_endpoints,16
rfe,exceptions,4
rfe,hold_slack_ns,0.003628
rfe,max_delays_ns,0.943
rfe,period_ns,0.943
rfe,power_mw,182.766
rfe,setup_slack_ns,0.053556
rfe,synth_cells,48038
rfe,timed_endpoints,62135
rfe,wire_length_um,602404
