name,figure,value
htl,bench_cycles,7563
htl,bench_fab_rx_sublink_wait_beats,6
htl,bench_fab_rx_vc_turn_judged,1195
htl,bench_rx_link_busy_pct,100
htl,bench_tx_link_busy_pct,100
htl,cell_area_um2,22787.1
htl,core_area_um2,50903.9
htl,die_area_um2,51911.2
htl,excepted_endpoints,4948
htl,exceptions,20
htl,hold_slack_ns,0.005915
htl,max_delays_ns,10.709
htl,period_ns,0.709
htl,power_mw,292.214
htl,setup_slack_ns,0.012769
htl,synth_cells,118489
htl,timed_endpoints,118622
htl,wire_length_um,1.18811e+06
htl_eco1,bench_cycles,7563
htl_eco1,bench_fab_rx_sublink_wait_beats,6
htl_eco1,bench_fab_rx_vc_turn_judged,1195
htl_eco1,bench_rx_link_busy_pct,100
htl_eco1,bench_tx_link_busy_pct,100
htl_eco1,cell_area_um2,23459
htl_eco1,core_area_um2,50903.9
htl_eco1,die_area_um2,51911.2
htl_eco1,excepted_endpoints,4948
htl_eco1,exceptions,20
htl_eco1,hold_slack_ns,0.010097
htl_eco1,max_delays_ns,10.709
htl_eco1,period_ns,0.709
htl_eco1,power_mw,293.517
htl_eco1,setup_slack_ns,0.012715
htl_eco1,synth_cells,120469
htl_eco1,timed_endpoints,119806
htl_eco1,wire_length_um,1.23088e+06
htl_eco2,bench_cycles,7553
htl_eco2,bench_fab_rx_sublink_wait_beats,5
htl_eco2,bench_fab_rx_vc_turn_judged,1193
htl_eco2,bench_held_ack_outstanding,64
htl_eco2,bench_rx_link_busy_pct,100
htl_eco2,bench_small_tx_packets_per_cycle,0.896
htl_eco2,bench_tx_link_busy_pct,100
htl_eco2,cell_area_um2,23390
htl_eco2,core_area_um2,50903.9
htl_eco2,die_area_um2,51911.2
htl_eco2,excepted_endpoints,14798
htl_eco2,exceptions,19
htl_eco2,hold_slack_ns,0.000296
htl_eco2,max_delays_ns,10.709
htl_eco2,period_ns,0.709
htl_eco2,power_mw,292.331
htl_eco2,setup_slack_ns,0.013369
htl_eco2,synth_cells,124891
htl_eco2,timed_endpoints,150191
htl_eco2,wire_length_um,1.1884e+06
htl_eco3,bench_cycles,7553
htl_eco3,bench_fab_rx_sublink_wait_beats,5
htl_eco3,bench_fab_rx_vc_turn_judged,1193
htl_eco3,bench_held_ack_outstanding,64
htl_eco3,bench_rx_link_busy_pct,100
htl_eco3,bench_small_tx_packets_per_cycle,0.896
htl_eco3,bench_tx_link_busy_pct,100
htl_eco3,cell_area_um2,23734.7
htl_eco3,core_area_um2,50903.9
htl_eco3,die_area_um2,51911.2
htl_eco3,excepted_endpoints,14798
htl_eco3,exceptions,19
htl_eco3,hold_slack_ns,0.005632
htl_eco3,max_delays_ns,10.709
htl_eco3,period_ns,0.709
htl_eco3,power_mw,295.034
htl_eco3,setup_slack_ns,0.018967
htl_eco3,synth_cells,124207
htl_eco3,timed_endpoints,150306
htl_eco3,wire_length_um,1.20959e+06
