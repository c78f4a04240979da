name,figure,value
fgp_slice,cell_area_um2,4126.93
fgp_slice,core_area_um2,18258
fgp_slice,die_area_um2,18915.3
fgp_slice,excepted_endpoints,0
fgp_slice,exceptions,2
fgp_slice,hold_slack_ns,0.010374
fgp_slice,period_ns,1
fgp_slice,power_mw,33.9986
fgp_slice,setup_slack_ns,0.010688
fgp_slice,synth_cells,21399
fgp_slice,timed_endpoints,18422
fgp_slice,wire_length_um,170740
