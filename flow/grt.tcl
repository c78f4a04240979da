source flow/views.tcl
source flow/cells.tcl
source flow/stage.tcl

read_db $out_dir/5_cts.odb
apply_dont_use
set block [ord::get_db_block]
hold_tree_cells $block 1

# layers; M8 and M9 carry supply only
source $tech(rc)
set_grt_layers $design
# the clock nets are known to the router only through the constraints, which are read on the
# tree's own estimate (read_stage_constraints)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_stage_constraints $design

# first route; an overflow stops the flow here, with the congestion map beside the failed database
pin_access
if {[catch {global_route -congestion_report_file $out_dir/6_grt_congestion.rpt -verbose} message]} {
  write_db $out_dir/6_grt_failed.odb
  error "global route overflow: $message"
}

estimate_parasitics -global_routing
report_stage grt_routed 0

# repairs against the routed estimate; setup keeps a margin for the detailed route. A level whose
# extracted hold comes out below this estimate can ask for a larger hold margin (HOLD_MARGIN, ps).
set setup_margin 10
if {[info exists config(grt_setup_margin)]} {
  set setup_margin $config(grt_setup_margin)
}
set hold_margin 10
if {[info exists ::env(HOLD_MARGIN)]} {
  set hold_margin $::env(HOLD_MARGIN)
}
set_max_fanout $config(max_fanout) [current_design]
repair_design {*}$config(repair_design_args)
global_route -start_incremental
legalize $block {*}$config(legalize_args)
end_incremental_route $out_dir/6_grt_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$config(repair_args)
if {!$config(hold_session)} {
  unset_dont_use [get_lib_cells $tech(hold_cells)]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 30 {*}$config(repair_args)
  apply_dont_use
}
global_route -start_incremental
legalize $block {*}$config(legalize_args)
end_incremental_route $out_dir/6_grt_congestion_timing.rpt

check_placement -verbose
estimate_parasitics -global_routing
report_cells $block $tech(slvt_cap_pct)
report_design_area
report_stage grt $setup_margin
if {$design eq "goldeye_fgp"} {
  report_clock_slew 60
}
plain_clone_names [ord::get_db_block]
hold_tree_cells $block 0
check_tree_cells $block
write_db $out_dir/[expr {$config(hold_session) ? "6_1_grt" : "6_grt"}].odb

# detailed routing starts only from a route that is near closure (route_guard, flow/stage.tcl);
# a level with hold sessions is judged after its second round, one corner a session
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
if {$config(hold_session)} {
  puts [format "grt: setup %.1f ps at SS, hold %.1f ps at FF with both corners loaded, before the hold sessions and the second round" $setup $hold]
} else {
  route_guard $setup $hold
}
