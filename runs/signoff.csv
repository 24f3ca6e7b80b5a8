name,figure,value
evt_tile,cell_area_um2,4600.84
evt_tile,core_area_um2,7056.14
evt_tile,die_area_um2,7446.88
evt_tile,excepted_endpoints,36
evt_tile,exceptions,8
evt_tile,hold_slack_ns,0.014707
evt_tile,max_delays_ns,0.909
evt_tile,period_ns,0.909
evt_tile,setup_slack_ns,0.03088
evt_tile,synth_cells,23591
evt_tile,timed_endpoints,27220
evt_tile,wire_length_um,199525
