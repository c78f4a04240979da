# The clock at the first slice's registers (in a slice alone, the upscaler's) is shifted by 300 ps,
# as an unbalanced leaf net of the top's tree would shift it. With ideal clocks it comes early.
# Propagated clocks ignore pin latency, so there the leaf wires are made 300 ps slower instead.
set shifted {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string match u_slice0/* $name] || [string match u_superres/* $name]} {
    lappend shifted $pin
  }
}
if {![llength $shifted]} { error "damage: no register under u_slice0 or u_superres" }

if {[get_property [lindex [all_clocks] 0] is_propagated]} {
  foreach pin $shifted {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      set driver [get_ports -of_objects $net]
    }
    set_assigned_delay -net -from $driver -to $pin 300
  }
} else {
  set_clock_latency -300 $shifted
}
