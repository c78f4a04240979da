source flow/views.tcl
source flow/abstract_strip.tcl
source flow/cells.tcl

read_db $out_dir/final.odb
apply_dont_use
set corner [lindex $corners 0]

# extracted wires of the routed slice
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules

# functional constraints on the built tree, without a driver on the ports, whose delay would
# otherwise enter every arc of the view
set ::slice_timing_view 1
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  open_pin_strip $out_dir/$design.lef
}
