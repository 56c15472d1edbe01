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
rfe-1200,bench_first_row_latency,12
rfe-1200,bench_luma16_cycles,23
rfe-1200,bench_luma16_shared_cycles,46
rfe-1200,cell_area_um2,9280.02
rfe-1200,core_area_um2,50441
rfe-1200,die_area_um2,52633.8
rfe-1200,die_aspect,1.25
rfe-1200,excepted_endpoints,16
rfe-1200,exceptions,4
rfe-1200,hold_slack_ns,0.004117
rfe-1200,max_delays_ns,0.833
rfe-1200,period_ns,0.833
rfe-1200,power_mw,169.6
rfe-1200,setup_slack_ns,0.012548
rfe-1200,synth_cells,48707
rfe-1200,timed_endpoints,62183
rfe-1200,wire_length_um,609245
rfe-compact,bench_first_row_latency,12
rfe-compact,bench_luma16_cycles,23
rfe-compact,bench_luma16_shared_cycles,46
rfe-compact,cell_area_um2,9151.44
rfe-compact,core_area_um2,42956.2
rfe-compact,die_area_um2,44988
rfe-compact,excepted_endpoints,16
rfe-compact,exceptions,4
rfe-compact,hold_slack_ns,0.002637
rfe-compact,max_delays_ns,0.943
rfe-compact,period_ns,0.943
rfe-compact,power_mw,149.913
rfe-compact,setup_slack_ns,0.035763
rfe-compact,synth_cells,47995
rfe-compact,timed_endpoints,62183
rfe-compact,wire_length_um,615474
rfe-eco1,bench_fill_ready_low_max,4
rfe-eco1,bench_fill_wait_max,4
rfe-eco1,bench_first_row_latency,12
rfe-eco1,bench_luma16_cycles,23
rfe-eco1,bench_luma16_shared_cycles,46
rfe-eco1,cell_area_um2,9106.29
rfe-eco1,core_area_um2,50441
rfe-eco1,die_area_um2,52633.8
rfe-eco1,die_aspect,1.25
rfe-eco1,excepted_endpoints,16
rfe-eco1,exceptions,4
rfe-eco1,hold_slack_ns,0.004355
rfe-eco1,max_delays_ns,0.943
rfe-eco1,period_ns,0.943
rfe-eco1,power_mw,149.068
rfe-eco1,setup_slack_ns,0.031863
rfe-eco1,synth_cells,48083
rfe-eco1,timed_endpoints,62215
rfe-eco1,wire_length_um,595909
rfe-eco1-metal,bench_fill_ready_low_max,4
rfe-eco1-metal,bench_fill_wait_max,4
rfe-eco1-metal,bench_first_row_latency,12
rfe-eco1-metal,bench_luma16_cycles,23
rfe-eco1-metal,bench_luma16_shared_cycles,46
rfe-eco1-metal,cell_area_um2,9104.36
rfe-eco1-metal,core_area_um2,50441
rfe-eco1-metal,die_area_um2,52633.8
rfe-eco1-metal,die_aspect,1.25
rfe-eco1-metal,excepted_endpoints,16
rfe-eco1-metal,exceptions,4
rfe-eco1-metal,hold_slack_ns,0.004366
rfe-eco1-metal,max_delays_ns,0.943
rfe-eco1-metal,period_ns,0.943
rfe-eco1-metal,power_mw,149.069
rfe-eco1-metal,setup_slack_ns,0.031857
rfe-eco1-metal,synth_cells,48083
rfe-eco1-metal,timed_endpoints,62215
rfe-eco1-metal,wire_length_um,597193
rfe-eco2,bench_first_row_latency,12
rfe-eco2,bench_luma16_cycles,23
rfe-eco2,bench_luma16_shared_cycles,46
rfe-eco2,cell_area_um2,9110.4
rfe-eco2,core_area_um2,50441
rfe-eco2,die_area_um2,52633.8
rfe-eco2,die_aspect,1.25
rfe-eco2,excepted_endpoints,16
rfe-eco2,exceptions,4
rfe-eco2,hold_slack_ns,0.004428
rfe-eco2,max_delays_ns,0.943
rfe-eco2,period_ns,0.943
rfe-eco2,power_mw,149.217
rfe-eco2,setup_slack_ns,0.031624
rfe-eco2,synth_cells,48105
rfe-eco2,timed_endpoints,62237
rfe-eco2,wire_length_um,596453
rfe-lp,bench_first_row_latency,12
rfe-lp,bench_luma16_cycles,23
rfe-lp,bench_luma16_shared_cycles,46
rfe-lp,cell_area_um2,9209.47
rfe-lp,core_area_um2,50441
rfe-lp,die_area_um2,52633.8
rfe-lp,die_aspect,1.25
rfe-lp,excepted_endpoints,16
rfe-lp,exceptions,4
rfe-lp,hold_slack_ns,0.00422
rfe-lp,max_delays_ns,0.943
rfe-lp,period_ns,0.943
rfe-lp,power_mw,109.051
rfe-lp,setup_slack_ns,0.060342
rfe-lp,synth_cells,47989
rfe-lp,timed_endpoints,62207
rfe-lp,wire_length_um,603699
