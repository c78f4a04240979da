include = "signoff/goldeye_fgp.limits.toml"
design = "designs/goldeye_fgp.json"
# the top holds about 80,000 cells of its own and four hardened slices; its tools get four times
# their time-outs
patience = 4

[vars]
slice_dir = "build/fgp_slice"

[files]
synth = "build/goldeye_fgp/synth.v"
odb = "build/goldeye_fgp/final.odb"
gds = "build/goldeye_fgp/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/goldeye_fgp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/goldeye_fgp.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fgp_slice"
lef = "$slice_dir/fgp_slice.lef"
gds = "$slice_dir/final.gds"
lib = { slow = "$slice_dir/fgp_slice_ss.lib", typical = "$slice_dir/fgp_slice_tt.lib", fast = "$slice_dir/fgp_slice_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the clock gates' test enables and the chains are added after synthesis"

# top outline from the routed slice, as the plan derives it at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 142307

# SoC bumps, one a rail every 50 um, on the M9 straps (printed by scripts/bumps.tcl)
[power]
sources.VDD = [["M9", 32.280, 25.000], ["M9", 82.280, 25.000], ["M9", 132.280, 25.000], ["M9", 182.280, 25.000], ["M9", 232.280, 25.000], ["M9", 282.280, 25.000], ["M9", 332.280, 25.000], ["M9", 382.280, 25.000], ["M9", 432.280, 25.000], ["M9", 458.880, 25.000], ["M9", 32.280, 75.000], ["M9", 82.280, 75.000], ["M9", 132.280, 75.000], ["M9", 182.280, 75.000], ["M9", 232.280, 75.000], ["M9", 282.280, 75.000], ["M9", 332.280, 75.000], ["M9", 382.280, 75.000], ["M9", 432.280, 75.000], ["M9", 458.880, 75.000], ["M9", 32.280, 125.000], ["M9", 82.280, 125.000], ["M9", 132.280, 125.000], ["M9", 182.280, 125.000], ["M9", 232.280, 125.000], ["M9", 282.280, 125.000], ["M9", 332.280, 125.000], ["M9", 382.280, 125.000], ["M9", 432.280, 125.000], ["M9", 458.880, 125.000], ["M9", 32.280, 175.000], ["M9", 82.280, 175.000], ["M9", 132.280, 175.000], ["M9", 182.280, 175.000], ["M9", 232.280, 175.000], ["M9", 282.280, 175.000], ["M9", 332.280, 175.000], ["M9", 382.280, 175.000], ["M9", 432.280, 175.000], ["M9", 458.880, 175.000], ["M9", 32.280, 225.000], ["M9", 82.280, 225.000], ["M9", 132.280, 225.000], ["M9", 182.280, 225.000], ["M9", 232.280, 225.000], ["M9", 282.280, 225.000], ["M9", 332.280, 225.000], ["M9", 382.280, 225.000], ["M9", 432.280, 225.000], ["M9", 458.880, 225.000], ["M9", 32.280, 275.000], ["M9", 82.280, 275.000], ["M9", 132.280, 275.000], ["M9", 182.280, 275.000], ["M9", 232.280, 275.000], ["M9", 282.280, 275.000], ["M9", 332.280, 275.000], ["M9", 382.280, 275.000], ["M9", 432.280, 275.000], ["M9", 458.880, 275.000]]
sources.VSS = [["M9", 55.280, 25.000], ["M9", 105.280, 25.000], ["M9", 155.280, 25.000], ["M9", 205.280, 25.000], ["M9", 255.280, 25.000], ["M9", 305.280, 25.000], ["M9", 355.280, 25.000], ["M9", 405.280, 25.000], ["M9", 455.280, 25.000], ["M9", 55.280, 75.000], ["M9", 105.280, 75.000], ["M9", 155.280, 75.000], ["M9", 205.280, 75.000], ["M9", 255.280, 75.000], ["M9", 305.280, 75.000], ["M9", 355.280, 75.000], ["M9", 405.280, 75.000], ["M9", 455.280, 75.000], ["M9", 55.280, 125.000], ["M9", 105.280, 125.000], ["M9", 155.280, 125.000], ["M9", 205.280, 125.000], ["M9", 255.280, 125.000], ["M9", 305.280, 125.000], ["M9", 355.280, 125.000], ["M9", 405.280, 125.000], ["M9", 455.280, 125.000], ["M9", 55.280, 175.000], ["M9", 105.280, 175.000], ["M9", 155.280, 175.000], ["M9", 205.280, 175.000], ["M9", 255.280, 175.000], ["M9", 305.280, 175.000], ["M9", 355.280, 175.000], ["M9", 405.280, 175.000], ["M9", 455.280, 175.000], ["M9", 55.280, 225.000], ["M9", 105.280, 225.000], ["M9", 155.280, 225.000], ["M9", 205.280, 225.000], ["M9", 255.280, 225.000], ["M9", 305.280, 225.000], ["M9", 355.280, 225.000], ["M9", 405.280, 225.000], ["M9", 455.280, 225.000], ["M9", 55.280, 275.000], ["M9", 105.280, 275.000], ["M9", 155.280, 275.000], ["M9", 205.280, 275.000], ["M9", 255.280, 275.000], ["M9", 305.280, 275.000], ["M9", 355.280, 275.000], ["M9", 405.280, 275.000], ["M9", 455.280, 275.000]]
