# every slice pin on the south edge, on M5, where the top's band reaches it
set_io_pin_constraint -region bottom:* -pin_names [get_ports *]
# each pin runs from the edge up to the core, across the strip that the slice keeps free
set_pin_length -ver_length $config(pin_strip)
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
