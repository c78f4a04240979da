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
goldeye_fgp,bench_grain_msps,3964
goldeye_fgp,bench_upscale_msps,3938
goldeye_fgp,bench_upscale_paced_msps,3938
goldeye_fgp,bench_upscale_serial_msps,1045
goldeye_fgp,cell_area_um2,12699
goldeye_fgp,core_area_um2,140236
goldeye_fgp,die_area_um2,141905
goldeye_fgp,excepted_endpoints,1164
goldeye_fgp,exceptions,14
goldeye_fgp,hold_slack_ns,-0.004599
goldeye_fgp,max_delays_ns,1.3
goldeye_fgp,period_ns,1
goldeye_fgp,power_mw,200.269
goldeye_fgp,setup_slack_ns,-0.032385
goldeye_fgp,synth_cells,66271
goldeye_fgp,timed_endpoints,53439
goldeye_fgp,wire_length_um,1.05561e+06
