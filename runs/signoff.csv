name,figure,value
htl,bench_cycles,3487
htl,bench_rx_link_busy_pct,100
htl,bench_tx_link_busy_pct,100
htl,cell_area_um2,22186.4
htl,core_area_um2,50903.9
htl,die_area_um2,51911.2
htl,excepted_endpoints,4944
htl,exceptions,20
htl,hold_slack_ns,0.004183
htl,max_delays_ns,10.709
htl,period_ns,0.709
htl,power_mw,294.399
htl,setup_slack_ns,-0.033847
htl,synth_cells,114039
htl,timed_endpoints,116694
htl,wire_length_um,1.19514e+06
