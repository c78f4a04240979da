include = "signoff/fgp_slice.limits.toml"
design = "designs/fgp_slice.json"

[files]
synth = "build/fgp_slice/synth.v"
odb = "build/fgp_slice/final.odb"
gds = "build/fgp_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fgp_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fgp_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the clock gates' test enables and the chains are added after synthesis"

# slice ports, registered on both sides of the boundary: 40% of the period outside
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
