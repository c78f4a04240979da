source flow/views.tcl
source flow/abstract_strip.tcl

read_db $out_dir/4_placed.odb
apply_dont_use
source $tech(rc)

# the view leaves the driver out, which would add its delay to every arc
set ::slice_timing_view 1
read_sdc constraints/$design.func.sdc
estimate_parasitics -placement

set corner [lindex $corners 0]
write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  open_pin_strip $out_dir/$design.lef
}
