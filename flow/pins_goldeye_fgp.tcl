# pins by edge: rows in and upscaled rows out west, grained rows east, AXI and watermarks north,
# clock, resets, scan and the control clock enable south, clear of the keep-out
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set excluded {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMin] > [[$block getCoreArea] yMin]} continue
  lappend excluded -exclude bottom:[expr {[$box xMin] / double($dbu) - 2}]-[expr {[$box xMax] / double($dbu) + 2}]
}

# Over the slices only M7 is free, so north pins stay above the west column, where the AXI and
# watermark logic sits, and east pins beside the band, where the grained rows leave.
set slice_left [$die xMax]
set slice_bottom [$die yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fgp_slice"} continue
  set slice_left [expr {min($slice_left, [[$inst getBBox] xMin])}]
  set slice_bottom [expr {min($slice_bottom, [[$inst getBBox] yMin])}]
}
set north_end [expr {$slice_left / double($dbu) - 2}]
set east_end [expr {$slice_bottom / double($dbu) - 2}]

# clock entry at the middle of the south edge
set middle [expr {round(([$die xMin] + [$die xMax]) / 2.0 / (0.048 * $dbu)) * 0.048 + 0.012}]
place_pin -pin_name clk_core -layer M5 -location [list $middle 0] -pin_size {0.024 0.096}

set_io_pin_constraint -region left:* -pin_names [get_ports {cdef_* fin_* up_*}]
set_io_pin_constraint -region right:0-$east_end -pin_names [get_ports fg_*]
set_io_pin_constraint -region top:0-$north_end -pin_names [get_ports {axil_* irq wm_core_gray* wm_final_gray* wm_up_gray*}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {rst_core_n rst_ctrl_n ctrl_clk_en scan_*}]
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks {*}$excluded
