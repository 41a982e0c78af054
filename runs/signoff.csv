name,figure,value
pia_tile,bench_active_pairs_per_cycle,0.1798
pia_tile,bench_cycles,80901
pia_tile,bench_pairs_per_cycle,1
pia_tile,bench_sustained_end_ns,80681
pia_tile,bench_sustained_start_ns,12401
pia_tile,cell_area_um2,6425.76
pia_tile,core_area_um2,10410.7
pia_tile,die_area_um2,10856.2
pia_tile,excepted_endpoints,184
pia_tile,exceptions,14
pia_tile,hold_slack_ns,0.009727
pia_tile,max_delays_ns,1
pia_tile,period_ns,1
pia_tile,power_mw,13.8023
pia_tile,setup_slack_ns,0.000531
pia_tile,synth_cells,39307
pia_tile,timed_endpoints,28196
pia_tile,wire_length_um,195674
pia_top,bench_active_pairs_per_cycle,3.0091
pia_top,bench_compute_end_ns,60413.5
pia_top,bench_compute_start_ns,24347.5
pia_top,bench_pairs_per_cycle,16
pia_top,cell_area_um2,3986.3
pia_top,core_area_um2,276913
pia_top,die_area_um2,277247
pia_top,excepted_endpoints,132
pia_top,exceptions,22
pia_top,hold_slack_ns,0.002653
pia_top,max_delays_ns,1
pia_top,period_ns,1
pia_top,power_mw,272.932
pia_top,setup_slack_ns,0.024881
pia_top,synth_cells,18795
pia_top,timed_endpoints,28766
pia_top,wire_length_um,679446
