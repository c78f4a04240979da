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

# SoC bumps, one a rail every 50 um, each a 16 um pad on its rail's M9 straps, fed at points 2 um
# apart along the straps under the pad (written by scripts/bumps.tcl)
[power]
sources.VDD = [["M9", 32.640, 17.000], ["M9", 32.640, 19.000], ["M9", 32.640, 21.000], ["M9", 32.640, 23.000], ["M9", 32.640, 25.000], ["M9", 32.640, 27.000], ["M9", 32.640, 29.000], ["M9", 32.640, 31.000], ["M9", 32.640, 33.000], ["M9", 82.640, 17.000], ["M9", 82.640, 19.000], ["M9", 82.640, 21.000], ["M9", 82.640, 23.000], ["M9", 82.640, 25.000], ["M9", 82.640, 27.000], ["M9", 82.640, 29.000], ["M9", 82.640, 31.000], ["M9", 82.640, 33.000], ["M9", 132.640, 17.000], ["M9", 132.640, 19.000], ["M9", 132.640, 21.000], ["M9", 132.640, 23.000], ["M9", 132.640, 25.000], ["M9", 132.640, 27.000], ["M9", 132.640, 29.000], ["M9", 132.640, 31.000], ["M9", 132.640, 33.000], ["M9", 182.640, 17.000], ["M9", 182.640, 19.000], ["M9", 182.640, 21.000], ["M9", 182.640, 23.000], ["M9", 182.640, 25.000], ["M9", 182.640, 27.000], ["M9", 182.640, 29.000], ["M9", 182.640, 31.000], ["M9", 182.640, 33.000], ["M9", 232.640, 17.000], ["M9", 232.640, 19.000], ["M9", 232.640, 21.000], ["M9", 232.640, 23.000], ["M9", 232.640, 25.000], ["M9", 232.640, 27.000], ["M9", 232.640, 29.000], ["M9", 232.640, 31.000], ["M9", 232.640, 33.000], ["M9", 282.640, 17.000], ["M9", 282.640, 19.000], ["M9", 282.640, 21.000], ["M9", 282.640, 23.000], ["M9", 282.640, 25.000], ["M9", 282.640, 27.000], ["M9", 282.640, 29.000], ["M9", 282.640, 31.000], ["M9", 282.640, 33.000], ["M9", 332.640, 17.000], ["M9", 332.640, 19.000], ["M9", 332.640, 21.000], ["M9", 332.640, 23.000], ["M9", 332.640, 25.000], ["M9", 332.640, 27.000], ["M9", 332.640, 29.000], ["M9", 332.640, 31.000], ["M9", 332.640, 33.000], ["M9", 382.640, 17.000], ["M9", 382.640, 19.000], ["M9", 382.640, 21.000], ["M9", 382.640, 23.000], ["M9", 382.640, 25.000], ["M9", 382.640, 27.000], ["M9", 382.640, 29.000], ["M9", 382.640, 31.000], ["M9", 382.640, 33.000], ["M9", 432.640, 17.000], ["M9", 432.640, 19.000], ["M9", 432.640, 21.000], ["M9", 432.640, 23.000], ["M9", 432.640, 25.000], ["M9", 432.640, 27.000], ["M9", 432.640, 29.000], ["M9", 432.640, 31.000], ["M9", 432.640, 33.000], ["M9", 458.880, 25.000], ["M9", 32.640, 67.000], ["M9", 32.640, 69.000], ["M9", 32.640, 71.000], ["M9", 32.640, 73.000], ["M9", 32.640, 75.000], ["M9", 32.640, 77.000], ["M9", 32.640, 79.000], ["M9", 32.640, 81.000], ["M9", 32.640, 83.000], ["M9", 82.640, 67.000], ["M9", 82.640, 69.000], ["M9", 82.640, 71.000], ["M9", 82.640, 73.000], ["M9", 82.640, 75.000], ["M9", 82.640, 77.000], ["M9", 82.640, 79.000], ["M9", 82.640, 81.000], ["M9", 82.640, 83.000], ["M9", 132.640, 67.000], ["M9", 132.640, 69.000], ["M9", 132.640, 71.000], ["M9", 132.640, 73.000], ["M9", 132.640, 75.000], ["M9", 132.640, 77.000], ["M9", 132.640, 79.000], ["M9", 132.640, 81.000], ["M9", 132.640, 83.000], ["M9", 182.640, 67.000], ["M9", 182.640, 69.000], ["M9", 182.640, 71.000], ["M9", 182.640, 73.000], ["M9", 182.640, 75.000], ["M9", 182.640, 77.000], ["M9", 182.640, 79.000], ["M9", 182.640, 81.000], ["M9", 182.640, 83.000], ["M9", 232.640, 67.000], ["M9", 232.640, 69.000], ["M9", 232.640, 71.000], ["M9", 232.640, 73.000], ["M9", 232.640, 75.000], ["M9", 232.640, 77.000], ["M9", 232.640, 79.000], ["M9", 232.640, 81.000], ["M9", 232.640, 83.000], ["M9", 282.640, 67.000], ["M9", 282.640, 69.000], ["M9", 282.640, 71.000], ["M9", 282.640, 73.000], ["M9", 282.640, 75.000], ["M9", 282.640, 77.000], ["M9", 282.640, 79.000], ["M9", 282.640, 81.000], ["M9", 282.640, 83.000], ["M9", 332.640, 67.000], ["M9", 332.640, 69.000], ["M9", 332.640, 71.000], ["M9", 332.640, 73.000], ["M9", 332.640, 75.000], ["M9", 332.640, 77.000], ["M9", 332.640, 79.000], ["M9", 332.640, 81.000], ["M9", 332.640, 83.000], ["M9", 382.640, 67.000], ["M9", 382.640, 69.000], ["M9", 382.640, 71.000], ["M9", 382.640, 73.000], ["M9", 382.640, 75.000], ["M9", 382.640, 77.000], ["M9", 382.640, 79.000], ["M9", 382.640, 81.000], ["M9", 382.640, 83.000], ["M9", 432.640, 67.000], ["M9", 432.640, 69.000], ["M9", 432.640, 71.000], ["M9", 432.640, 73.000], ["M9", 432.640, 75.000], ["M9", 432.640, 77.000], ["M9", 432.640, 79.000], ["M9", 432.640, 81.000], ["M9", 432.640, 83.000], ["M9", 458.880, 75.000], ["M9", 32.640, 117.000], ["M9", 32.640, 119.000], ["M9", 32.640, 121.000], ["M9", 32.640, 123.000], ["M9", 32.640, 125.000], ["M9", 32.640, 127.000], ["M9", 32.640, 129.000], ["M9", 32.640, 131.000], ["M9", 32.640, 133.000], ["M9", 82.640, 117.000], ["M9", 82.640, 119.000], ["M9", 82.640, 121.000], ["M9", 82.640, 123.000], ["M9", 82.640, 125.000], ["M9", 82.640, 127.000], ["M9", 82.640, 129.000], ["M9", 82.640, 131.000], ["M9", 82.640, 133.000], ["M9", 132.640, 117.000], ["M9", 132.640, 119.000], ["M9", 132.640, 121.000], ["M9", 132.640, 123.000], ["M9", 132.640, 125.000], ["M9", 132.640, 127.000], ["M9", 132.640, 129.000], ["M9", 132.640, 131.000], ["M9", 132.640, 133.000], ["M9", 182.640, 117.000], ["M9", 182.640, 119.000], ["M9", 182.640, 121.000], ["M9", 182.640, 123.000], ["M9", 182.640, 125.000], ["M9", 182.640, 127.000], ["M9", 182.640, 129.000], ["M9", 182.640, 131.000], ["M9", 182.640, 133.000], ["M9", 232.640, 117.000], ["M9", 232.640, 119.000], ["M9", 232.640, 121.000], ["M9", 232.640, 123.000], ["M9", 232.640, 125.000], ["M9", 232.640, 127.000], ["M9", 232.640, 129.000], ["M9", 232.640, 131.000], ["M9", 232.640, 133.000], ["M9", 282.640, 117.000], ["M9", 282.640, 119.000], ["M9", 282.640, 121.000], ["M9", 282.640, 123.000], ["M9", 282.640, 125.000], ["M9", 282.640, 127.000], ["M9", 282.640, 129.000], ["M9", 282.640, 131.000], ["M9", 282.640, 133.000], ["M9", 332.640, 117.000], ["M9", 332.640, 119.000], ["M9", 332.640, 121.000], ["M9", 332.640, 123.000], ["M9", 332.640, 125.000], ["M9", 332.640, 127.000], ["M9", 332.640, 129.000], ["M9", 332.640, 131.000], ["M9", 332.640, 133.000], ["M9", 382.640, 117.000], ["M9", 382.640, 119.000], ["M9", 382.640, 121.000], ["M9", 382.640, 123.000], ["M9", 382.640, 125.000], ["M9", 382.640, 127.000], ["M9", 382.640, 129.000], ["M9", 382.640, 131.000], ["M9", 382.640, 133.000], ["M9", 432.640, 117.000], ["M9", 432.640, 119.000], ["M9", 432.640, 121.000], ["M9", 432.640, 123.000], ["M9", 432.640, 125.000], ["M9", 432.640, 127.000], ["M9", 432.640, 129.000], ["M9", 432.640, 131.000], ["M9", 432.640, 133.000], ["M9", 458.880, 125.000], ["M9", 32.640, 167.000], ["M9", 32.640, 169.000], ["M9", 32.640, 171.000], ["M9", 32.640, 173.000], ["M9", 32.640, 175.000], ["M9", 32.640, 177.000], ["M9", 32.640, 179.000], ["M9", 32.640, 181.000], ["M9", 32.640, 183.000], ["M9", 82.640, 167.000], ["M9", 82.640, 169.000], ["M9", 82.640, 171.000], ["M9", 82.640, 173.000], ["M9", 82.640, 175.000], ["M9", 82.640, 177.000], ["M9", 82.640, 179.000], ["M9", 82.640, 181.000], ["M9", 82.640, 183.000], ["M9", 132.640, 167.000], ["M9", 132.640, 169.000], ["M9", 132.640, 171.000], ["M9", 132.640, 173.000], ["M9", 132.640, 175.000], ["M9", 132.640, 177.000], ["M9", 132.640, 179.000], ["M9", 132.640, 181.000], ["M9", 132.640, 183.000], ["M9", 182.640, 167.000], ["M9", 182.640, 169.000], ["M9", 182.640, 171.000], ["M9", 182.640, 173.000], ["M9", 182.640, 175.000], ["M9", 182.640, 177.000], ["M9", 182.640, 179.000], ["M9", 182.640, 181.000], ["M9", 182.640, 183.000], ["M9", 232.640, 167.000], ["M9", 232.640, 169.000], ["M9", 232.640, 171.000], ["M9", 232.640, 173.000], ["M9", 232.640, 175.000], ["M9", 232.640, 177.000], ["M9", 232.640, 179.000], ["M9", 232.640, 181.000], ["M9", 232.640, 183.000], ["M9", 282.640, 167.000], ["M9", 282.640, 169.000], ["M9", 282.640, 171.000], ["M9", 282.640, 173.000], ["M9", 282.640, 175.000], ["M9", 282.640, 177.000], ["M9", 282.640, 179.000], ["M9", 282.640, 181.000], ["M9", 282.640, 183.000], ["M9", 332.640, 167.000], ["M9", 332.640, 169.000], ["M9", 332.640, 171.000], ["M9", 332.640, 173.000], ["M9", 332.640, 175.000], ["M9", 332.640, 177.000], ["M9", 332.640, 179.000], ["M9", 332.640, 181.000], ["M9", 332.640, 183.000], ["M9", 382.640, 167.000], ["M9", 382.640, 169.000], ["M9", 382.640, 171.000], ["M9", 382.640, 173.000], ["M9", 382.640, 175.000], ["M9", 382.640, 177.000], ["M9", 382.640, 179.000], ["M9", 382.640, 181.000], ["M9", 382.640, 183.000], ["M9", 432.640, 167.000], ["M9", 432.640, 169.000], ["M9", 432.640, 171.000], ["M9", 432.640, 173.000], ["M9", 432.640, 175.000], ["M9", 432.640, 177.000], ["M9", 432.640, 179.000], ["M9", 432.640, 181.000], ["M9", 432.640, 183.000], ["M9", 458.880, 175.000], ["M9", 32.640, 217.000], ["M9", 32.640, 219.000], ["M9", 32.640, 221.000], ["M9", 32.640, 223.000], ["M9", 32.640, 225.000], ["M9", 32.640, 227.000], ["M9", 32.640, 229.000], ["M9", 32.640, 231.000], ["M9", 32.640, 233.000], ["M9", 82.640, 217.000], ["M9", 82.640, 219.000], ["M9", 82.640, 221.000], ["M9", 82.640, 223.000], ["M9", 82.640, 225.000], ["M9", 82.640, 227.000], ["M9", 82.640, 229.000], ["M9", 82.640, 231.000], ["M9", 82.640, 233.000], ["M9", 132.640, 217.000], ["M9", 132.640, 219.000], ["M9", 132.640, 221.000], ["M9", 132.640, 223.000], ["M9", 132.640, 225.000], ["M9", 132.640, 227.000], ["M9", 132.640, 229.000], ["M9", 132.640, 231.000], ["M9", 132.640, 233.000], ["M9", 182.640, 217.000], ["M9", 182.640, 219.000], ["M9", 182.640, 221.000], ["M9", 182.640, 223.000], ["M9", 182.640, 225.000], ["M9", 182.640, 227.000], ["M9", 182.640, 229.000], ["M9", 182.640, 231.000], ["M9", 182.640, 233.000], ["M9", 232.640, 217.000], ["M9", 232.640, 219.000], ["M9", 232.640, 221.000], ["M9", 232.640, 223.000], ["M9", 232.640, 225.000], ["M9", 232.640, 227.000], ["M9", 232.640, 229.000], ["M9", 232.640, 231.000], ["M9", 232.640, 233.000], ["M9", 282.640, 217.000], ["M9", 282.640, 219.000], ["M9", 282.640, 221.000], ["M9", 282.640, 223.000], ["M9", 282.640, 225.000], ["M9", 282.640, 227.000], ["M9", 282.640, 229.000], ["M9", 282.640, 231.000], ["M9", 282.640, 233.000], ["M9", 332.640, 217.000], ["M9", 332.640, 219.000], ["M9", 332.640, 221.000], ["M9", 332.640, 223.000], ["M9", 332.640, 225.000], ["M9", 332.640, 227.000], ["M9", 332.640, 229.000], ["M9", 332.640, 231.000], ["M9", 332.640, 233.000], ["M9", 382.640, 217.000], ["M9", 382.640, 219.000], ["M9", 382.640, 221.000], ["M9", 382.640, 223.000], ["M9", 382.640, 225.000], ["M9", 382.640, 227.000], ["M9", 382.640, 229.000], ["M9", 382.640, 231.000], ["M9", 382.640, 233.000], ["M9", 432.640, 217.000], ["M9", 432.640, 219.000], ["M9", 432.640, 221.000], ["M9", 432.640, 223.000], ["M9", 432.640, 225.000], ["M9", 432.640, 227.000], ["M9", 432.640, 229.000], ["M9", 432.640, 231.000], ["M9", 432.640, 233.000], ["M9", 458.880, 225.000], ["M9", 32.640, 267.000], ["M9", 32.640, 269.000], ["M9", 32.640, 271.000], ["M9", 32.640, 273.000], ["M9", 32.640, 275.000], ["M9", 32.640, 277.000], ["M9", 32.640, 279.000], ["M9", 32.640, 281.000], ["M9", 32.640, 283.000], ["M9", 82.640, 267.000], ["M9", 82.640, 269.000], ["M9", 82.640, 271.000], ["M9", 82.640, 273.000], ["M9", 82.640, 275.000], ["M9", 82.640, 277.000], ["M9", 82.640, 279.000], ["M9", 82.640, 281.000], ["M9", 82.640, 283.000], ["M9", 132.640, 267.000], ["M9", 132.640, 269.000], ["M9", 132.640, 271.000], ["M9", 132.640, 273.000], ["M9", 132.640, 275.000], ["M9", 132.640, 277.000], ["M9", 132.640, 279.000], ["M9", 132.640, 281.000], ["M9", 132.640, 283.000], ["M9", 182.640, 267.000], ["M9", 182.640, 269.000], ["M9", 182.640, 271.000], ["M9", 182.640, 273.000], ["M9", 182.640, 275.000], ["M9", 182.640, 277.000], ["M9", 182.640, 279.000], ["M9", 182.640, 281.000], ["M9", 182.640, 283.000], ["M9", 232.640, 267.000], ["M9", 232.640, 269.000], ["M9", 232.640, 271.000], ["M9", 232.640, 273.000], ["M9", 232.640, 275.000], ["M9", 232.640, 277.000], ["M9", 232.640, 279.000], ["M9", 232.640, 281.000], ["M9", 232.640, 283.000], ["M9", 282.640, 267.000], ["M9", 282.640, 269.000], ["M9", 282.640, 271.000], ["M9", 282.640, 273.000], ["M9", 282.640, 275.000], ["M9", 282.640, 277.000], ["M9", 282.640, 279.000], ["M9", 282.640, 281.000], ["M9", 282.640, 283.000], ["M9", 332.640, 267.000], ["M9", 332.640, 269.000], ["M9", 332.640, 271.000], ["M9", 332.640, 273.000], ["M9", 332.640, 275.000], ["M9", 332.640, 277.000], ["M9", 332.640, 279.000], ["M9", 332.640, 281.000], ["M9", 332.640, 283.000], ["M9", 382.640, 267.000], ["M9", 382.640, 269.000], ["M9", 382.640, 271.000], ["M9", 382.640, 273.000], ["M9", 382.640, 275.000], ["M9", 382.640, 277.000], ["M9", 382.640, 279.000], ["M9", 382.640, 281.000], ["M9", 382.640, 283.000], ["M9", 432.640, 267.000], ["M9", 432.640, 269.000], ["M9", 432.640, 271.000], ["M9", 432.640, 273.000], ["M9", 432.640, 275.000], ["M9", 432.640, 277.000], ["M9", 432.640, 279.000], ["M9", 432.640, 281.000], ["M9", 432.640, 283.000], ["M9", 458.880, 275.000]]
sources.VSS = [["M9", 56.080, 17.000], ["M9", 56.080, 19.000], ["M9", 56.080, 21.000], ["M9", 56.080, 23.000], ["M9", 56.080, 25.000], ["M9", 56.080, 27.000], ["M9", 56.080, 29.000], ["M9", 56.080, 31.000], ["M9", 56.080, 33.000], ["M9", 106.080, 17.000], ["M9", 106.080, 19.000], ["M9", 106.080, 21.000], ["M9", 106.080, 23.000], ["M9", 106.080, 25.000], ["M9", 106.080, 27.000], ["M9", 106.080, 29.000], ["M9", 106.080, 31.000], ["M9", 106.080, 33.000], ["M9", 156.080, 17.000], ["M9", 156.080, 19.000], ["M9", 156.080, 21.000], ["M9", 156.080, 23.000], ["M9", 156.080, 25.000], ["M9", 156.080, 27.000], ["M9", 156.080, 29.000], ["M9", 156.080, 31.000], ["M9", 156.080, 33.000], ["M9", 206.080, 17.000], ["M9", 206.080, 19.000], ["M9", 206.080, 21.000], ["M9", 206.080, 23.000], ["M9", 206.080, 25.000], ["M9", 206.080, 27.000], ["M9", 206.080, 29.000], ["M9", 206.080, 31.000], ["M9", 206.080, 33.000], ["M9", 256.080, 17.000], ["M9", 256.080, 19.000], ["M9", 256.080, 21.000], ["M9", 256.080, 23.000], ["M9", 256.080, 25.000], ["M9", 256.080, 27.000], ["M9", 256.080, 29.000], ["M9", 256.080, 31.000], ["M9", 256.080, 33.000], ["M9", 306.080, 17.000], ["M9", 306.080, 19.000], ["M9", 306.080, 21.000], ["M9", 306.080, 23.000], ["M9", 306.080, 25.000], ["M9", 306.080, 27.000], ["M9", 306.080, 29.000], ["M9", 306.080, 31.000], ["M9", 306.080, 33.000], ["M9", 356.080, 17.000], ["M9", 356.080, 19.000], ["M9", 356.080, 21.000], ["M9", 356.080, 23.000], ["M9", 356.080, 25.000], ["M9", 356.080, 27.000], ["M9", 356.080, 29.000], ["M9", 356.080, 31.000], ["M9", 356.080, 33.000], ["M9", 406.080, 17.000], ["M9", 406.080, 19.000], ["M9", 406.080, 21.000], ["M9", 406.080, 23.000], ["M9", 406.080, 25.000], ["M9", 406.080, 27.000], ["M9", 406.080, 29.000], ["M9", 406.080, 31.000], ["M9", 406.080, 33.000], ["M9", 456.080, 17.000], ["M9", 456.080, 19.000], ["M9", 456.080, 21.000], ["M9", 456.080, 23.000], ["M9", 456.080, 25.000], ["M9", 456.080, 27.000], ["M9", 456.080, 29.000], ["M9", 456.080, 31.000], ["M9", 456.080, 33.000], ["M9", 56.080, 67.000], ["M9", 56.080, 69.000], ["M9", 56.080, 71.000], ["M9", 56.080, 73.000], ["M9", 56.080, 75.000], ["M9", 56.080, 77.000], ["M9", 56.080, 79.000], ["M9", 56.080, 81.000], ["M9", 56.080, 83.000], ["M9", 106.080, 67.000], ["M9", 106.080, 69.000], ["M9", 106.080, 71.000], ["M9", 106.080, 73.000], ["M9", 106.080, 75.000], ["M9", 106.080, 77.000], ["M9", 106.080, 79.000], ["M9", 106.080, 81.000], ["M9", 106.080, 83.000], ["M9", 156.080, 67.000], ["M9", 156.080, 69.000], ["M9", 156.080, 71.000], ["M9", 156.080, 73.000], ["M9", 156.080, 75.000], ["M9", 156.080, 77.000], ["M9", 156.080, 79.000], ["M9", 156.080, 81.000], ["M9", 156.080, 83.000], ["M9", 206.080, 67.000], ["M9", 206.080, 69.000], ["M9", 206.080, 71.000], ["M9", 206.080, 73.000], ["M9", 206.080, 75.000], ["M9", 206.080, 77.000], ["M9", 206.080, 79.000], ["M9", 206.080, 81.000], ["M9", 206.080, 83.000], ["M9", 256.080, 67.000], ["M9", 256.080, 69.000], ["M9", 256.080, 71.000], ["M9", 256.080, 73.000], ["M9", 256.080, 75.000], ["M9", 256.080, 77.000], ["M9", 256.080, 79.000], ["M9", 256.080, 81.000], ["M9", 256.080, 83.000], ["M9", 306.080, 67.000], ["M9", 306.080, 69.000], ["M9", 306.080, 71.000], ["M9", 306.080, 73.000], ["M9", 306.080, 75.000], ["M9", 306.080, 77.000], ["M9", 306.080, 79.000], ["M9", 306.080, 81.000], ["M9", 306.080, 83.000], ["M9", 356.080, 67.000], ["M9", 356.080, 69.000], ["M9", 356.080, 71.000], ["M9", 356.080, 73.000], ["M9", 356.080, 75.000], ["M9", 356.080, 77.000], ["M9", 356.080, 79.000], ["M9", 356.080, 81.000], ["M9", 356.080, 83.000], ["M9", 406.080, 67.000], ["M9", 406.080, 69.000], ["M9", 406.080, 71.000], ["M9", 406.080, 73.000], ["M9", 406.080, 75.000], ["M9", 406.080, 77.000], ["M9", 406.080, 79.000], ["M9", 406.080, 81.000], ["M9", 406.080, 83.000], ["M9", 456.080, 67.000], ["M9", 456.080, 69.000], ["M9", 456.080, 71.000], ["M9", 456.080, 73.000], ["M9", 456.080, 75.000], ["M9", 456.080, 77.000], ["M9", 456.080, 79.000], ["M9", 456.080, 81.000], ["M9", 456.080, 83.000], ["M9", 56.080, 117.000], ["M9", 56.080, 119.000], ["M9", 56.080, 121.000], ["M9", 56.080, 123.000], ["M9", 56.080, 125.000], ["M9", 56.080, 127.000], ["M9", 56.080, 129.000], ["M9", 56.080, 131.000], ["M9", 56.080, 133.000], ["M9", 106.080, 117.000], ["M9", 106.080, 119.000], ["M9", 106.080, 121.000], ["M9", 106.080, 123.000], ["M9", 106.080, 125.000], ["M9", 106.080, 127.000], ["M9", 106.080, 129.000], ["M9", 106.080, 131.000], ["M9", 106.080, 133.000], ["M9", 156.080, 117.000], ["M9", 156.080, 119.000], ["M9", 156.080, 121.000], ["M9", 156.080, 123.000], ["M9", 156.080, 125.000], ["M9", 156.080, 127.000], ["M9", 156.080, 129.000], ["M9", 156.080, 131.000], ["M9", 156.080, 133.000], ["M9", 206.080, 117.000], ["M9", 206.080, 119.000], ["M9", 206.080, 121.000], ["M9", 206.080, 123.000], ["M9", 206.080, 125.000], ["M9", 206.080, 127.000], ["M9", 206.080, 129.000], ["M9", 206.080, 131.000], ["M9", 206.080, 133.000], ["M9", 256.080, 117.000], ["M9", 256.080, 119.000], ["M9", 256.080, 121.000], ["M9", 256.080, 123.000], ["M9", 256.080, 125.000], ["M9", 256.080, 127.000], ["M9", 256.080, 129.000], ["M9", 256.080, 131.000], ["M9", 256.080, 133.000], ["M9", 306.080, 117.000], ["M9", 306.080, 119.000], ["M9", 306.080, 121.000], ["M9", 306.080, 123.000], ["M9", 306.080, 125.000], ["M9", 306.080, 127.000], ["M9", 306.080, 129.000], ["M9", 306.080, 131.000], ["M9", 306.080, 133.000], ["M9", 356.080, 117.000], ["M9", 356.080, 119.000], ["M9", 356.080, 121.000], ["M9", 356.080, 123.000], ["M9", 356.080, 125.000], ["M9", 356.080, 127.000], ["M9", 356.080, 129.000], ["M9", 356.080, 131.000], ["M9", 356.080, 133.000], ["M9", 406.080, 117.000], ["M9", 406.080, 119.000], ["M9", 406.080, 121.000], ["M9", 406.080, 123.000], ["M9", 406.080, 125.000], ["M9", 406.080, 127.000], ["M9", 406.080, 129.000], ["M9", 406.080, 131.000], ["M9", 406.080, 133.000], ["M9", 456.080, 117.000], ["M9", 456.080, 119.000], ["M9", 456.080, 121.000], ["M9", 456.080, 123.000], ["M9", 456.080, 125.000], ["M9", 456.080, 127.000], ["M9", 456.080, 129.000], ["M9", 456.080, 131.000], ["M9", 456.080, 133.000], ["M9", 56.080, 167.000], ["M9", 56.080, 169.000], ["M9", 56.080, 171.000], ["M9", 56.080, 173.000], ["M9", 56.080, 175.000], ["M9", 56.080, 177.000], ["M9", 56.080, 179.000], ["M9", 56.080, 181.000], ["M9", 56.080, 183.000], ["M9", 106.080, 167.000], ["M9", 106.080, 169.000], ["M9", 106.080, 171.000], ["M9", 106.080, 173.000], ["M9", 106.080, 175.000], ["M9", 106.080, 177.000], ["M9", 106.080, 179.000], ["M9", 106.080, 181.000], ["M9", 106.080, 183.000], ["M9", 156.080, 167.000], ["M9", 156.080, 169.000], ["M9", 156.080, 171.000], ["M9", 156.080, 173.000], ["M9", 156.080, 175.000], ["M9", 156.080, 177.000], ["M9", 156.080, 179.000], ["M9", 156.080, 181.000], ["M9", 156.080, 183.000], ["M9", 206.080, 167.000], ["M9", 206.080, 169.000], ["M9", 206.080, 171.000], ["M9", 206.080, 173.000], ["M9", 206.080, 175.000], ["M9", 206.080, 177.000], ["M9", 206.080, 179.000], ["M9", 206.080, 181.000], ["M9", 206.080, 183.000], ["M9", 256.080, 167.000], ["M9", 256.080, 169.000], ["M9", 256.080, 171.000], ["M9", 256.080, 173.000], ["M9", 256.080, 175.000], ["M9", 256.080, 177.000], ["M9", 256.080, 179.000], ["M9", 256.080, 181.000], ["M9", 256.080, 183.000], ["M9", 306.080, 167.000], ["M9", 306.080, 169.000], ["M9", 306.080, 171.000], ["M9", 306.080, 173.000], ["M9", 306.080, 175.000], ["M9", 306.080, 177.000], ["M9", 306.080, 179.000], ["M9", 306.080, 181.000], ["M9", 306.080, 183.000], ["M9", 356.080, 167.000], ["M9", 356.080, 169.000], ["M9", 356.080, 171.000], ["M9", 356.080, 173.000], ["M9", 356.080, 175.000], ["M9", 356.080, 177.000], ["M9", 356.080, 179.000], ["M9", 356.080, 181.000], ["M9", 356.080, 183.000], ["M9", 406.080, 167.000], ["M9", 406.080, 169.000], ["M9", 406.080, 171.000], ["M9", 406.080, 173.000], ["M9", 406.080, 175.000], ["M9", 406.080, 177.000], ["M9", 406.080, 179.000], ["M9", 406.080, 181.000], ["M9", 406.080, 183.000], ["M9", 456.080, 167.000], ["M9", 456.080, 169.000], ["M9", 456.080, 171.000], ["M9", 456.080, 173.000], ["M9", 456.080, 175.000], ["M9", 456.080, 177.000], ["M9", 456.080, 179.000], ["M9", 456.080, 181.000], ["M9", 456.080, 183.000], ["M9", 56.080, 217.000], ["M9", 56.080, 219.000], ["M9", 56.080, 221.000], ["M9", 56.080, 223.000], ["M9", 56.080, 225.000], ["M9", 56.080, 227.000], ["M9", 56.080, 229.000], ["M9", 56.080, 231.000], ["M9", 56.080, 233.000], ["M9", 106.080, 217.000], ["M9", 106.080, 219.000], ["M9", 106.080, 221.000], ["M9", 106.080, 223.000], ["M9", 106.080, 225.000], ["M9", 106.080, 227.000], ["M9", 106.080, 229.000], ["M9", 106.080, 231.000], ["M9", 106.080, 233.000], ["M9", 156.080, 217.000], ["M9", 156.080, 219.000], ["M9", 156.080, 221.000], ["M9", 156.080, 223.000], ["M9", 156.080, 225.000], ["M9", 156.080, 227.000], ["M9", 156.080, 229.000], ["M9", 156.080, 231.000], ["M9", 156.080, 233.000], ["M9", 206.080, 217.000], ["M9", 206.080, 219.000], ["M9", 206.080, 221.000], ["M9", 206.080, 223.000], ["M9", 206.080, 225.000], ["M9", 206.080, 227.000], ["M9", 206.080, 229.000], ["M9", 206.080, 231.000], ["M9", 206.080, 233.000], ["M9", 256.080, 217.000], ["M9", 256.080, 219.000], ["M9", 256.080, 221.000], ["M9", 256.080, 223.000], ["M9", 256.080, 225.000], ["M9", 256.080, 227.000], ["M9", 256.080, 229.000], ["M9", 256.080, 231.000], ["M9", 256.080, 233.000], ["M9", 306.080, 217.000], ["M9", 306.080, 219.000], ["M9", 306.080, 221.000], ["M9", 306.080, 223.000], ["M9", 306.080, 225.000], ["M9", 306.080, 227.000], ["M9", 306.080, 229.000], ["M9", 306.080, 231.000], ["M9", 306.080, 233.000], ["M9", 356.080, 217.000], ["M9", 356.080, 219.000], ["M9", 356.080, 221.000], ["M9", 356.080, 223.000], ["M9", 356.080, 225.000], ["M9", 356.080, 227.000], ["M9", 356.080, 229.000], ["M9", 356.080, 231.000], ["M9", 356.080, 233.000], ["M9", 406.080, 217.000], ["M9", 406.080, 219.000], ["M9", 406.080, 221.000], ["M9", 406.080, 223.000], ["M9", 406.080, 225.000], ["M9", 406.080, 227.000], ["M9", 406.080, 229.000], ["M9", 406.080, 231.000], ["M9", 406.080, 233.000], ["M9", 456.080, 217.000], ["M9", 456.080, 219.000], ["M9", 456.080, 221.000], ["M9", 456.080, 223.000], ["M9", 456.080, 225.000], ["M9", 456.080, 227.000], ["M9", 456.080, 229.000], ["M9", 456.080, 231.000], ["M9", 456.080, 233.000], ["M9", 56.080, 267.000], ["M9", 56.080, 269.000], ["M9", 56.080, 271.000], ["M9", 56.080, 273.000], ["M9", 56.080, 275.000], ["M9", 56.080, 277.000], ["M9", 56.080, 279.000], ["M9", 56.080, 281.000], ["M9", 56.080, 283.000], ["M9", 106.080, 267.000], ["M9", 106.080, 269.000], ["M9", 106.080, 271.000], ["M9", 106.080, 273.000], ["M9", 106.080, 275.000], ["M9", 106.080, 277.000], ["M9", 106.080, 279.000], ["M9", 106.080, 281.000], ["M9", 106.080, 283.000], ["M9", 156.080, 267.000], ["M9", 156.080, 269.000], ["M9", 156.080, 271.000], ["M9", 156.080, 273.000], ["M9", 156.080, 275.000], ["M9", 156.080, 277.000], ["M9", 156.080, 279.000], ["M9", 156.080, 281.000], ["M9", 156.080, 283.000], ["M9", 206.080, 267.000], ["M9", 206.080, 269.000], ["M9", 206.080, 271.000], ["M9", 206.080, 273.000], ["M9", 206.080, 275.000], ["M9", 206.080, 277.000], ["M9", 206.080, 279.000], ["M9", 206.080, 281.000], ["M9", 206.080, 283.000], ["M9", 256.080, 267.000], ["M9", 256.080, 269.000], ["M9", 256.080, 271.000], ["M9", 256.080, 273.000], ["M9", 256.080, 275.000], ["M9", 256.080, 277.000], ["M9", 256.080, 279.000], ["M9", 256.080, 281.000], ["M9", 256.080, 283.000], ["M9", 306.080, 267.000], ["M9", 306.080, 269.000], ["M9", 306.080, 271.000], ["M9", 306.080, 273.000], ["M9", 306.080, 275.000], ["M9", 306.080, 277.000], ["M9", 306.080, 279.000], ["M9", 306.080, 281.000], ["M9", 306.080, 283.000], ["M9", 356.080, 267.000], ["M9", 356.080, 269.000], ["M9", 356.080, 271.000], ["M9", 356.080, 273.000], ["M9", 356.080, 275.000], ["M9", 356.080, 277.000], ["M9", 356.080, 279.000], ["M9", 356.080, 281.000], ["M9", 356.080, 283.000], ["M9", 406.080, 267.000], ["M9", 406.080, 269.000], ["M9", 406.080, 271.000], ["M9", 406.080, 273.000], ["M9", 406.080, 275.000], ["M9", 406.080, 277.000], ["M9", 406.080, 279.000], ["M9", 406.080, 281.000], ["M9", 406.080, 283.000], ["M9", 456.080, 267.000], ["M9", 456.080, 269.000], ["M9", 456.080, 271.000], ["M9", 456.080, 273.000], ["M9", 456.080, 275.000], ["M9", 456.080, 277.000], ["M9", 456.080, 279.000], ["M9", 456.080, 281.000], ["M9", 456.080, 283.000]]

