name,figure,value
fgp_slice,cell_area_um2,4106.08
fgp_slice,core_area_um2,18122.7
fgp_slice,die_area_um2,18915.3
fgp_slice,excepted_endpoints,0
fgp_slice,exceptions,2
fgp_slice,hold_slack_ns,0.005272
fgp_slice,period_ns,1
fgp_slice,power_mw,34.0042
fgp_slice,setup_slack_ns,0.022186
fgp_slice,synth_cells,21399
fgp_slice,timed_endpoints,18422
fgp_slice,wire_length_um,169604
