name,figure,value
pia_tile,bench_cycles,15081
pia_tile,cell_area_um2,6291.01
pia_tile,core_area_um2,10410.7
pia_tile,die_area_um2,10856.2
pia_tile,excepted_endpoints,184
pia_tile,exceptions,14
pia_tile,hold_slack_ns,0.004346
pia_tile,max_delays_ns,1
pia_tile,period_ns,1
pia_tile,power_mw,4.10651
pia_tile,setup_slack_ns,0.009816
pia_tile,synth_cells,39274
pia_tile,timed_endpoints,28200
pia_tile,wire_length_um,196986
