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

# constant window position bits
[[retimed]]
registers = ["u_fetch.luma_cur_pos[0]", "u_fetch.luma_up_pos[0]"]
reason = "the luma window column is 9 + 2x and always odd, so these bits always hold 1 and synthesis replaces them by a tie; the source windows' pos[0] and at_last are compared over random cycles"

# unused half of the grain lane bus
[[allow]]
what = "unread_input"
names = ["fg_in_data[16]", "fg_in_data[17]", "fg_in_data[18]", "fg_in_data[19]", "fg_in_data[20]", "fg_in_data[21]", "fg_in_data[22]", "fg_in_data[23]", "fg_in_data[24]", "fg_in_data[25]", "fg_in_data[26]", "fg_in_data[27]", "fg_in_data[28]", "fg_in_data[29]", "fg_in_data[30]", "fg_in_data[31]"]
reason = "grain headers are {16'b0, fin_user} and samples 10 bits, so at LANES = 1 the upper half of the 32-bit lane bus is never read"

[[allow]]
what = "constant_output"
names = ["fg_out_data[16]", "fg_out_data[17]", "fg_out_data[18]", "fg_out_data[19]", "fg_out_data[20]", "fg_out_data[21]", "fg_out_data[22]", "fg_out_data[23]", "fg_out_data[24]", "fg_out_data[25]", "fg_out_data[26]", "fg_out_data[27]", "fg_out_data[28]", "fg_out_data[29]", "fg_out_data[30]", "fg_out_data[31]"]
reason = "grain headers are {16'b0, fin_user} and samples 10 bits, so at LANES = 1 the upper half of the 32-bit lane bus is driven 0"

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
