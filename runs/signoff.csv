name,figure,value
antigua_rsmp,bench_cycles,9333
antigua_rsmp,bench_samples_per_cycle,1
antigua_rsmp,cell_area_um2,351392
antigua_rsmp,core_area_um2,4.88277e+06
antigua_rsmp,die_area_um2,5.00178e+06
antigua_rsmp,excepted_endpoints,1472
antigua_rsmp,exceptions,29
antigua_rsmp,hold_slack_ns,0.057009
antigua_rsmp,max_delays_ns,90
antigua_rsmp,multicycles,-1
antigua_rsmp,period_ns,12.5
antigua_rsmp,power_mw,126.595
antigua_rsmp,setup_slack_ns,0.491013
antigua_rsmp,synth_cells,21329
antigua_rsmp,timed_endpoints,45202
antigua_rsmp,wire_length_um,1.976e+06
antigua_rsmp_altmem,bench_cycles,9333
antigua_rsmp_altmem,bench_samples_per_cycle,1
antigua_rsmp_altmem,cell_area_um2,349558
antigua_rsmp_altmem,core_area_um2,3.07349e+06
antigua_rsmp_altmem,die_area_um2,3.15382e+06
antigua_rsmp_altmem,excepted_endpoints,1480
antigua_rsmp_altmem,exceptions,29
antigua_rsmp_altmem,hold_slack_ns,0.048674
antigua_rsmp_altmem,max_delays_ns,85
antigua_rsmp_altmem,multicycles,-1
antigua_rsmp_altmem,period_ns,10
antigua_rsmp_altmem,power_mw,107.862
antigua_rsmp_altmem,setup_slack_ns,0.302552
antigua_rsmp_altmem,synth_cells,24418
antigua_rsmp_altmem,timed_endpoints,45258
antigua_rsmp_altmem,wire_length_um,1.77324e+06
antigua_rsmp_compact,bench_cycles,9333
antigua_rsmp_compact,bench_samples_per_cycle,1
antigua_rsmp_compact,cell_area_um2,344198
antigua_rsmp_compact,core_area_um2,3.3837e+06
antigua_rsmp_compact,die_area_um2,3.47317e+06
antigua_rsmp_compact,excepted_endpoints,1472
antigua_rsmp_compact,exceptions,29
antigua_rsmp_compact,hold_slack_ns,0.052331
antigua_rsmp_compact,max_delays_ns,90
antigua_rsmp_compact,multicycles,-1
antigua_rsmp_compact,period_ns,12.5
antigua_rsmp_compact,power_mw,124.642
antigua_rsmp_compact,setup_slack_ns,0.386429
antigua_rsmp_compact,synth_cells,21610
antigua_rsmp_compact,timed_endpoints,45240
antigua_rsmp_compact,wire_length_um,1.7548e+06
antigua_rsmp_events,bench_cycles,9333
antigua_rsmp_events,bench_samples_per_cycle,1
antigua_rsmp_events,cell_area_um2,351271
antigua_rsmp_events,core_area_um2,3.07349e+06
antigua_rsmp_events,die_area_um2,3.15382e+06
antigua_rsmp_events,excepted_endpoints,1464
antigua_rsmp_events,exceptions,29
antigua_rsmp_events,hold_slack_ns,0.075772
antigua_rsmp_events,max_delays_ns,85
antigua_rsmp_events,multicycles,-1
antigua_rsmp_events,period_ns,10
antigua_rsmp_events,power_mw,108.603
antigua_rsmp_events,setup_slack_ns,0.356408
antigua_rsmp_events,synth_cells,24257
antigua_rsmp_events,timed_endpoints,45290
antigua_rsmp_events,wire_length_um,1.79922e+06
antigua_rsmp_fast,bench_cycles,9333
antigua_rsmp_fast,bench_samples_per_cycle,1
antigua_rsmp_fast,cell_area_um2,358664
antigua_rsmp_fast,core_area_um2,3.3837e+06
antigua_rsmp_fast,die_area_um2,3.47317e+06
antigua_rsmp_fast,excepted_endpoints,1472
antigua_rsmp_fast,exceptions,29
antigua_rsmp_fast,hold_slack_ns,0.05099
antigua_rsmp_fast,max_delays_ns,85
antigua_rsmp_fast,multicycles,-1
antigua_rsmp_fast,period_ns,10
antigua_rsmp_fast,power_mw,140.669
antigua_rsmp_fast,setup_slack_ns,0.172262
antigua_rsmp_fast,synth_cells,23597
antigua_rsmp_fast,timed_endpoints,45240
antigua_rsmp_fast,wire_length_um,1.80336e+06
antigua_rsmp_lowpower,bench_cycles,9333
antigua_rsmp_lowpower,bench_samples_per_cycle,1
antigua_rsmp_lowpower,cell_area_um2,348478
antigua_rsmp_lowpower,core_area_um2,3.3837e+06
antigua_rsmp_lowpower,die_area_um2,3.47317e+06
antigua_rsmp_lowpower,excepted_endpoints,1480
antigua_rsmp_lowpower,exceptions,29
antigua_rsmp_lowpower,hold_slack_ns,0.051737
antigua_rsmp_lowpower,max_delays_ns,85
antigua_rsmp_lowpower,multicycles,-1
antigua_rsmp_lowpower,period_ns,10
antigua_rsmp_lowpower,power_mw,101.524
antigua_rsmp_lowpower,setup_slack_ns,0.207894
antigua_rsmp_lowpower,synth_cells,23582
antigua_rsmp_lowpower,timed_endpoints,45258
antigua_rsmp_lowpower,wire_length_um,1.81581e+06
antigua_rsmp_revision,bench_cycles,9333
antigua_rsmp_revision,bench_samples_per_cycle,1
antigua_rsmp_revision,cell_area_um2,349558
antigua_rsmp_revision,core_area_um2,3.07349e+06
antigua_rsmp_revision,die_area_um2,3.15382e+06
antigua_rsmp_revision,excepted_endpoints,1480
antigua_rsmp_revision,exceptions,29
antigua_rsmp_revision,hold_slack_ns,0.03572
antigua_rsmp_revision,max_delays_ns,85
antigua_rsmp_revision,multicycles,-1
antigua_rsmp_revision,period_ns,10
antigua_rsmp_revision,power_mw,107.867
antigua_rsmp_revision,setup_slack_ns,0.302552
antigua_rsmp_revision,synth_cells,24446
antigua_rsmp_revision,timed_endpoints,45264
antigua_rsmp_revision,wire_length_um,1.77434e+06
antigua_rsmp_switched,bench_cycles,9333
antigua_rsmp_switched,bench_samples_per_cycle,1
antigua_rsmp_switched,cell_area_um2,351562
antigua_rsmp_switched,core_area_um2,4.88277e+06
antigua_rsmp_switched,die_area_um2,5.00178e+06
antigua_rsmp_switched,excepted_endpoints,1472
antigua_rsmp_switched,exceptions,29
antigua_rsmp_switched,hold_slack_ns,0.057611
antigua_rsmp_switched,max_delays_ns,90
antigua_rsmp_switched,multicycles,-1
antigua_rsmp_switched,period_ns,12.5
antigua_rsmp_switched,power_mw,126.604
antigua_rsmp_switched,setup_slack_ns,0.491013
antigua_rsmp_switched,synth_cells,21610
antigua_rsmp_switched,timed_endpoints,45224
antigua_rsmp_switched,wire_length_um,1.97654e+06
