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

# unused bits of the 16-bit sample containers and of the AXI4-Lite responses
[[allow]]
what = "unread_input"
names = ["cdef_data[10]", "cdef_data[11]", "cdef_data[12]", "cdef_data[13]", "cdef_data[14]", "cdef_data[15]", "cdef_data[26]", "cdef_data[27]", "cdef_data[28]", "cdef_data[29]", "cdef_data[30]", "cdef_data[31]", "cdef_data[42]", "cdef_data[43]", "cdef_data[44]", "cdef_data[45]", "cdef_data[46]", "cdef_data[47]", "cdef_data[58]", "cdef_data[59]", "cdef_data[60]", "cdef_data[61]", "cdef_data[62]", "cdef_data[63]", "cdef_data[74]", "cdef_data[75]", "cdef_data[76]", "cdef_data[77]", "cdef_data[78]", "cdef_data[79]", "cdef_data[90]", "cdef_data[91]", "cdef_data[92]", "cdef_data[93]", "cdef_data[94]", "cdef_data[95]", "cdef_data[106]", "cdef_data[107]", "cdef_data[108]", "cdef_data[109]", "cdef_data[110]", "cdef_data[111]", "cdef_data[122]", "cdef_data[123]", "cdef_data[124]", "cdef_data[125]", "cdef_data[126]", "cdef_data[127]", "fin_data[10]", "fin_data[11]", "fin_data[12]", "fin_data[13]", "fin_data[14]", "fin_data[15]", "fin_data[26]", "fin_data[27]", "fin_data[28]", "fin_data[29]", "fin_data[30]", "fin_data[31]", "fin_data[42]", "fin_data[43]", "fin_data[44]", "fin_data[45]", "fin_data[46]", "fin_data[47]", "fin_data[58]", "fin_data[59]", "fin_data[60]", "fin_data[61]", "fin_data[62]", "fin_data[63]", "fin_data[74]", "fin_data[75]", "fin_data[76]", "fin_data[77]", "fin_data[78]", "fin_data[79]", "fin_data[90]", "fin_data[91]", "fin_data[92]", "fin_data[93]", "fin_data[94]", "fin_data[95]", "fin_data[106]", "fin_data[107]", "fin_data[108]", "fin_data[109]", "fin_data[110]", "fin_data[111]", "fin_data[122]", "fin_data[123]", "fin_data[124]", "fin_data[125]", "fin_data[126]", "fin_data[127]"]
reason = "a row beat carries eight 10-bit samples in 16-bit containers whose bits 16i+15:16i+10 are zero (interface specification, section Row streams), so those bits are never read"

[[allow]]
what = "constant_output"
names = ["up_data[10]", "up_data[11]", "up_data[12]", "up_data[13]", "up_data[14]", "up_data[15]", "up_data[26]", "up_data[27]", "up_data[28]", "up_data[29]", "up_data[30]", "up_data[31]", "up_data[42]", "up_data[43]", "up_data[44]", "up_data[45]", "up_data[46]", "up_data[47]", "up_data[58]", "up_data[59]", "up_data[60]", "up_data[61]", "up_data[62]", "up_data[63]", "up_data[74]", "up_data[75]", "up_data[76]", "up_data[77]", "up_data[78]", "up_data[79]", "up_data[90]", "up_data[91]", "up_data[92]", "up_data[93]", "up_data[94]", "up_data[95]", "up_data[106]", "up_data[107]", "up_data[108]", "up_data[109]", "up_data[110]", "up_data[111]", "up_data[122]", "up_data[123]", "up_data[124]", "up_data[125]", "up_data[126]", "up_data[127]", "fg_data[10]", "fg_data[11]", "fg_data[12]", "fg_data[13]", "fg_data[14]", "fg_data[15]", "fg_data[26]", "fg_data[27]", "fg_data[28]", "fg_data[29]", "fg_data[30]", "fg_data[31]", "fg_data[42]", "fg_data[43]", "fg_data[44]", "fg_data[45]", "fg_data[46]", "fg_data[47]", "fg_data[58]", "fg_data[59]", "fg_data[60]", "fg_data[61]", "fg_data[62]", "fg_data[63]", "fg_data[74]", "fg_data[75]", "fg_data[76]", "fg_data[77]", "fg_data[78]", "fg_data[79]", "fg_data[90]", "fg_data[91]", "fg_data[92]", "fg_data[93]", "fg_data[94]", "fg_data[95]", "fg_data[106]", "fg_data[107]", "fg_data[108]", "fg_data[109]", "fg_data[110]", "fg_data[111]", "fg_data[122]", "fg_data[123]", "fg_data[124]", "fg_data[125]", "fg_data[126]", "fg_data[127]"]
reason = "the upscaled and grained beats carry eight 10-bit samples in 16-bit containers whose bits 16i+15:16i+10 are zero (interface specification, section Row streams)"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the register file answers OKAY (2'b00) or SLVERR (2'b10) only (interface specification, section Registers), so bit 0 of each response is always 0"

# asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
reason = "the core reset is asserted asynchronously by the SoC and released through the two-stage synchronizer u_clkrst.u_core_rst_sync"

[[crossing]]
scheme = "reset"
from = ["rst_ctrl_n"]
reason = "the control reset is asserted asynchronously by the SoC and released through the two-stage synchronizers u_clkrst.u_ctrl_rst_sync and u_clkrst.u_ctrl_rst_core_sync"

[[crossing]]
scheme = "synchroniser"
from = ["wm_core_gray", "wm_final_gray"]
reason = "the cores' row counts arrive in Gray code from other clock domains (interface specification, section Watermarks) and each bit passes two flip-flops of u_wmsync before it is decoded"

# top outline from the routed slice, as the plan derives it at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 142307

# SoC bumps, one a rail every 50 um, on the M9 straps (printed by scripts/bumps.tcl)
[power]
sources.VDD = [["M9", 32.280, 25.000], ["M9", 82.280, 25.000], ["M9", 132.280, 25.000], ["M9", 182.280, 25.000], ["M9", 232.280, 25.000], ["M9", 282.280, 25.000], ["M9", 332.280, 25.000], ["M9", 382.280, 25.000], ["M9", 432.280, 25.000], ["M9", 458.880, 25.000], ["M9", 32.280, 75.000], ["M9", 82.280, 75.000], ["M9", 132.280, 75.000], ["M9", 182.280, 75.000], ["M9", 232.280, 75.000], ["M9", 282.280, 75.000], ["M9", 332.280, 75.000], ["M9", 382.280, 75.000], ["M9", 432.280, 75.000], ["M9", 458.880, 75.000], ["M9", 32.280, 125.000], ["M9", 82.280, 125.000], ["M9", 132.280, 125.000], ["M9", 182.280, 125.000], ["M9", 232.280, 125.000], ["M9", 282.280, 125.000], ["M9", 332.280, 125.000], ["M9", 382.280, 125.000], ["M9", 432.280, 125.000], ["M9", 458.880, 125.000], ["M9", 32.280, 175.000], ["M9", 82.280, 175.000], ["M9", 132.280, 175.000], ["M9", 182.280, 175.000], ["M9", 232.280, 175.000], ["M9", 282.280, 175.000], ["M9", 332.280, 175.000], ["M9", 382.280, 175.000], ["M9", 432.280, 175.000], ["M9", 458.880, 175.000], ["M9", 32.280, 225.000], ["M9", 82.280, 225.000], ["M9", 132.280, 225.000], ["M9", 182.280, 225.000], ["M9", 232.280, 225.000], ["M9", 282.280, 225.000], ["M9", 332.280, 225.000], ["M9", 382.280, 225.000], ["M9", 432.280, 225.000], ["M9", 458.880, 225.000], ["M9", 32.280, 275.000], ["M9", 82.280, 275.000], ["M9", 132.280, 275.000], ["M9", 182.280, 275.000], ["M9", 232.280, 275.000], ["M9", 282.280, 275.000], ["M9", 332.280, 275.000], ["M9", 382.280, 275.000], ["M9", 432.280, 275.000], ["M9", 458.880, 275.000]]
sources.VSS = [["M9", 55.280, 25.000], ["M9", 105.280, 25.000], ["M9", 155.280, 25.000], ["M9", 205.280, 25.000], ["M9", 255.280, 25.000], ["M9", 305.280, 25.000], ["M9", 355.280, 25.000], ["M9", 405.280, 25.000], ["M9", 455.280, 25.000], ["M9", 55.280, 75.000], ["M9", 105.280, 75.000], ["M9", 155.280, 75.000], ["M9", 205.280, 75.000], ["M9", 255.280, 75.000], ["M9", 305.280, 75.000], ["M9", 355.280, 75.000], ["M9", 405.280, 75.000], ["M9", 455.280, 75.000], ["M9", 55.280, 125.000], ["M9", 105.280, 125.000], ["M9", 155.280, 125.000], ["M9", 205.280, 125.000], ["M9", 255.280, 125.000], ["M9", 305.280, 125.000], ["M9", 355.280, 125.000], ["M9", 405.280, 125.000], ["M9", 455.280, 125.000], ["M9", 55.280, 175.000], ["M9", 105.280, 175.000], ["M9", 155.280, 175.000], ["M9", 205.280, 175.000], ["M9", 255.280, 175.000], ["M9", 305.280, 175.000], ["M9", 355.280, 175.000], ["M9", 405.280, 175.000], ["M9", 455.280, 175.000], ["M9", 55.280, 225.000], ["M9", 105.280, 225.000], ["M9", 155.280, 225.000], ["M9", 205.280, 225.000], ["M9", 255.280, 225.000], ["M9", 305.280, 225.000], ["M9", 355.280, 225.000], ["M9", 405.280, 225.000], ["M9", 455.280, 225.000], ["M9", 55.280, 275.000], ["M9", 105.280, 275.000], ["M9", 155.280, 275.000], ["M9", 205.280, 275.000], ["M9", 255.280, 275.000], ["M9", 305.280, 275.000], ["M9", 355.280, 275.000], ["M9", 405.280, 275.000], ["M9", 455.280, 275.000]]
