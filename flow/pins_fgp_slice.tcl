# every slice pin on the south edge, on M5, where the top's band reaches it. Each pin runs north
# from the edge across the strip that the slice keeps free, and ends below the M5 supply stripes,
# whose VSS ends start at the core's lowest rail.
set_pin_length -ver_length $config(pin_length)
if {[file exists flow/fgp_slice_pins.tcl]} {
  # the positions the top's floorplan was built on (make pins-freeze)
  source flow/fgp_slice_pins.tcl
  set placed 0
  foreach entry $frozen_pins {
    lassign $entry name layer x
    if {[[ord::get_db_block] findBTerm $name] eq "NULL"} { error "frozen pin $name is not a port of the slice" }
    place_pin -pin_name $name -layer $layer -location [list $x [expr {$config(pin_length) / 2.0}]] \
      -pin_size [list 0.024 $config(pin_length)] -placed_status
    incr placed
  }
  set ports 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr ports }
  }
  if {$placed != $ports} { error "$placed frozen pins for $ports signal ports" }
} else {
  set_io_pin_constraint -region bottom:* -pin_names [get_ports *]
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
}
