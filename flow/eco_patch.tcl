source flow/views.tcl
source flow/cells.tcl
source flow/stage.tcl
source flow/reroute.tcl

# The top's ECO on its routed database, in one session at SS, routed incrementally: only the nets
# that the patch touches, and those of the cells beside a new or moved cell, lose their wires
# (flow/reroute.tcl). Two repairs:
#   1. the watermark flops' clock leaves. The flops at the watermark pins (the first synchronizer
#      stage of each input bus and the output registers) share the block's 50 ps of clock spread.
#      A leaf of theirs that the route's extraction clocks more than 30 ps after the earliest of
#      them moves as the ECO stage moves it (flow/eco_clock.tcl). On route-top-13 two leaves
#      hung at the end of five repeaters of the clock wire repair that climb the west column from
#      y = 90 um, and clocked 14 flops about 95 ps after the earliest.
#   2. the slew and capacitance limits, by repair_design with the clock tree held, read on the
#      route's extraction; it runs first, so that every net it reads still has its extraction.
# Repeaters left driving nothing by the leaves' move are removed.
if {$corners ne "ss"} { error "the patch runs at ss alone, not $corners" }
read_db $out_dir/7_route.odb
apply_dont_use
set block [ord::get_db_block]
plain_clone_names $block
eco_snapshot $block

set layers [dict create {*}$tech(layers,$design)]
set_routing_layers -signal [dict get $layers signal_min]-[dict get $layers signal_max] \
  -clock [dict get $layers clock_min]-[dict get $layers clock_max]
source $tech(rc)
read_spef $out_dir/7_route.spef
read_stage_constraints $design
report_stage patch_before 0
report_check_types -max_slew -max_capacitance -violators

# the watermark leaves' readings and moves (flow/eco_clock.tcl)
source flow/eco_clock.tcl

set wm_leaf_spread 30
set means [report_watermark_leaves $block "patch before"]

global_route -start_incremental
hold_tree_cells $block 1
repair_design {*}$config(repair_design_args)
hold_tree_cells $block 0
set emptied [move_watermark_leaves $block $means $wm_leaf_spread]
set moved [llength $emptied]
set removed [remove_empty_repeaters $block $emptied]
puts "patch: $moved watermark leaves moved, $removed repeaters removed"

check_tree_cells $block
eco_legalize $block $config(legalize_args)

set route_args {}
if {[info exists config(droute_end_iter)]} {
  lappend route_args -droute_end_iter $config(droute_end_iter)
}
set markers [eco_reroute $block {} 1 $out_dir/8_eco_drc.rpt $route_args 0]
if {$markers} {
  write_db $out_dir/8_eco_markers.odb
  error "the patch's route left $markers markers"
}
plain_clone_names $block
write_db $out_dir/8_eco.odb

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
write_spef $out_dir/8_eco.spef
read_spef $out_dir/8_eco.spef
report_stage patch 0
report_check_types -max_slew -max_capacitance -violators
report_watermark_leaves $block "patch"
report_cells $block $tech(slvt_cap_pct)
