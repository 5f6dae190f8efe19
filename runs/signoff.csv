name,figure,value
htl,bench_cycles,4739
htl,bench_fab_rx_sublink_wait_beats,5
htl,bench_rx_link_busy_pct,100
htl,bench_tx_link_busy_pct,100
htl,cell_area_um2,22884.9
htl,core_area_um2,50903.9
htl,die_area_um2,51911.2
htl,excepted_endpoints,4944
htl,exceptions,20
htl,hold_slack_ns,0.009177
htl,max_delays_ns,10.709
htl,period_ns,0.709
htl,power_mw,292.795
htl,setup_slack_ns,0.011937
htl,synth_cells,120863
htl,timed_endpoints,118606
htl,wire_length_um,1.17842e+06
