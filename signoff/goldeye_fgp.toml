include = "signoff/goldeye_fgp.limits.toml"
design = "designs/goldeye_fgp.json"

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
