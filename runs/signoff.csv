name,figure,value
rfe,bench_first_row_latency,12
rfe,bench_luma16_cycles,23
rfe,bench_luma16_shared_cycles,46
rfe,cell_area_um2,9104.36
rfe,core_area_um2,50441
rfe,die_area_um2,52633.8
rfe,die_aspect,1.25
rfe,excepted_endpoints,16
rfe,exceptions,4
rfe,hold_slack_ns,0.004376
rfe,max_delays_ns,0.943
rfe,period_ns,0.943
rfe,power_mw,149.211
rfe,setup_slack_ns,0.031863
rfe,synth_cells,47995
rfe,timed_endpoints,62183
rfe,wire_length_um,595408
