name,figure,value
rfe,bench_first_row_latency,12
rfe,bench_luma16_cycles,23
rfe,bench_luma16_shared_cycles,46
rfe,cell_area_um2,9154.81
rfe,core_area_um2,50441
rfe,die_area_um2,52633.8
rfe,die_aspect,1.25
rfe,excepted_endpoints,16
rfe,exceptions,4
rfe,hold_slack_ns,0.003419
rfe,max_delays_ns,0.943
rfe,period_ns,0.943
rfe,power_mw,149.231
rfe,setup_slack_ns,0.036602
rfe,synth_cells,48653
rfe,timed_endpoints,62223
rfe,wire_length_um,585636
rfe-1200,bench_first_row_latency,12
rfe-1200,bench_luma16_cycles,23
rfe-1200,bench_luma16_shared_cycles,46
rfe-1200,cell_area_um2,9309.16
rfe-1200,core_area_um2,50441
rfe-1200,die_area_um2,52633.8
rfe-1200,die_aspect,1.25
rfe-1200,excepted_endpoints,16
rfe-1200,exceptions,4
rfe-1200,hold_slack_ns,0.002066
rfe-1200,max_delays_ns,0.833
rfe-1200,period_ns,0.833
rfe-1200,power_mw,170.954
rfe-1200,setup_slack_ns,0.023117
rfe-1200,synth_cells,48657
rfe-1200,timed_endpoints,62223
rfe-1200,wire_length_um,630265
rfe-compact,bench_first_row_latency,12
rfe-compact,bench_luma16_cycles,23
rfe-compact,bench_luma16_shared_cycles,46
rfe-compact,cell_area_um2,9232.42
rfe-compact,core_area_um2,42956.2
rfe-compact,die_area_um2,44988
rfe-compact,excepted_endpoints,16
rfe-compact,exceptions,4
rfe-compact,hold_slack_ns,0.00349
rfe-compact,max_delays_ns,0.943
rfe-compact,period_ns,0.943
rfe-compact,power_mw,150.432
rfe-compact,setup_slack_ns,0.047283
rfe-compact,synth_cells,48653
rfe-compact,timed_endpoints,62223
rfe-compact,wire_length_um,619221
rfe-eco1,bench_fill_ready_low_max,4
rfe-eco1,bench_fill_wait_max,4
rfe-eco1,bench_first_row_latency,12
rfe-eco1,bench_luma16_cycles,23
rfe-eco1,bench_luma16_shared_cycles,46
rfe-eco1,cell_area_um2,9156.82
rfe-eco1,core_area_um2,50441
rfe-eco1,die_area_um2,52633.8
rfe-eco1,die_aspect,1.25
rfe-eco1,excepted_endpoints,16
rfe-eco1,exceptions,4
rfe-eco1,hold_slack_ns,0.003419
rfe-eco1,max_delays_ns,0.943
rfe-eco1,period_ns,0.943
rfe-eco1,power_mw,149.233
rfe-eco1,setup_slack_ns,0.036603
rfe-eco1,synth_cells,49112
rfe-eco1,timed_endpoints,62255
rfe-eco1,wire_length_um,586116
rfe-eco1-metal,bench_fill_ready_low_max,4
rfe-eco1-metal,bench_fill_wait_max,4
rfe-eco1-metal,bench_first_row_latency,12
rfe-eco1-metal,bench_luma16_cycles,23
rfe-eco1-metal,bench_luma16_shared_cycles,46
rfe-eco1-metal,cell_area_um2,9154.81
rfe-eco1-metal,core_area_um2,50441
rfe-eco1-metal,die_area_um2,52633.8
rfe-eco1-metal,die_aspect,1.25
rfe-eco1-metal,excepted_endpoints,16
rfe-eco1-metal,exceptions,4
rfe-eco1-metal,hold_slack_ns,0.002997
rfe-eco1-metal,max_delays_ns,0.943
rfe-eco1-metal,period_ns,0.943
rfe-eco1-metal,power_mw,149.234
rfe-eco1-metal,setup_slack_ns,0.036602
rfe-eco1-metal,synth_cells,49112
rfe-eco1-metal,timed_endpoints,62255
rfe-eco1-metal,wire_length_um,588129
rfe-eco2,bench_first_row_latency,12
rfe-eco2,bench_luma16_cycles,23
rfe-eco2,bench_luma16_shared_cycles,46
rfe-eco2,cell_area_um2,9159.74
rfe-eco2,core_area_um2,50441
rfe-eco2,die_area_um2,52633.8
rfe-eco2,die_aspect,1.25
rfe-eco2,excepted_endpoints,16
rfe-eco2,exceptions,4
rfe-eco2,hold_slack_ns,0.003074
rfe-eco2,max_delays_ns,0.943
rfe-eco2,period_ns,0.943
rfe-eco2,power_mw,149.235
rfe-eco2,setup_slack_ns,0.036507
rfe-eco2,synth_cells,48406
rfe-eco2,timed_endpoints,62274
rfe-eco2,wire_length_um,586943
rfe-lp,bench_first_row_latency,12
rfe-lp,bench_luma16_cycles,23
rfe-lp,bench_luma16_shared_cycles,46
rfe-lp,cell_area_um2,9168.06
rfe-lp,core_area_um2,50441
rfe-lp,die_area_um2,52633.8
rfe-lp,die_aspect,1.25
rfe-lp,excepted_endpoints,16
rfe-lp,exceptions,4
rfe-lp,hold_slack_ns,0.002793
rfe-lp,max_delays_ns,0.943
rfe-lp,period_ns,0.943
rfe-lp,power_mw,109.379
rfe-lp,setup_slack_ns,0.035954
rfe-lp,synth_cells,49103
rfe-lp,timed_endpoints,62247
rfe-lp,wire_length_um,605410
