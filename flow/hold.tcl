source flow/views.tcl
source flow/cells.tcl
source flow/stage.tcl

# hold repair of a tree-built or globally routed database with one corner loaded, first the slow
# and then the fast one. With both corners loaded, the timer gives clk_ctrl the slow corner's
# latency up to its gate and reports hold misses of up to 230 ps that sign-off, one corner at a
# time, does not see.
if {$corners ni {ss ff}} { error "hold repair runs with CORNER=ss or CORNER=ff alone, not with $corners" }
set corner $corners
set stage $::env(STAGE)
switch -- $stage/$corner {
  cts/ss { set input 5_1_cts; set output 5_2_cts }
  cts/ff { set input 5_2_cts; set output 5_cts }
  grt/ss { set input 6_1_grt; set output 6_2_grt }
  grt/ff { set input 6_2_grt; set output 6_3_grt }
  grt2/ss { set input 6_3_grt; set output 6_4_grt }
  grt2/ff { set input 6_4_grt; set output 6_grt }
  default { error "STAGE must be cts, grt or grt2, not $stage" }
}
# grt2 is a second round after the global route's: setup at SS, then hold at FF again
set round2 [expr {$stage eq "grt2"}]
if {$round2} { set stage grt }
read_db $out_dir/$input.odb
apply_dont_use
set block [ord::get_db_block]
hold_tree_cells $block 1

source $tech(rc)
set layers [dict create {*}$tech(layers,$design)]
set_routing_layers -signal [dict get $layers signal_min]-[dict get $layers signal_max] \
  -clock [dict get $layers clock_min]-[dict get $layers clock_max]
if {$stage eq "cts"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
read_stage_constraints $design
set scene [sta::find_scene $corner]
set before [sta::time_sta_ui [sta::worst_slack_scene $scene min]]

# At FF, setup at the slow corner cannot be seen. A path with no setup slack at SS keeps about
# 350 ps at FF, so there buffers stay off paths with less than 250 ps of setup slack, and the next
# stage reads setup at SS again.
set hold_margin 10
if {$stage eq "grt" && [info exists config(hold_margin_grt)]} {
  set hold_margin [dict get $config(hold_margin_grt) $corner]
}
set setup_margin [expr {$corner eq "ff" ? 250 : ($stage eq "cts" ? 20 : 10)}]
# The FF session cannot see setup at SS either where a path to a late register shares its start
# with a setup-critical one: route-top-5's sessions put ten hold buffers (304 ps at SS) on
# u_params.slot_committed[7]'s output for its path to a clk_ctrl register 226 ps behind it at FF,
# and its path to cmd_error_toggle then missed setup by 68.5 ps at SS. The nets that the SS session
# leaves under 50 ps of setup slack take no hold buffer at FF.
set held {}
if {$corner eq "ff"} {
  set held [hold_off_nets $block $out_dir/${input}_critical.txt]
}
if {$stage eq "grt"} {
  global_route -start_incremental
}
# The FF session may spend a path's setup slack at SS down to that session's list, 50 ps: on
# grt-top-17 it put 16 hold buffers (about 500 ps at SS) on u_merge.u_wm's path from pick_valid to
# lookup_height[6], which then read -132.3 ps at SS alone. The second round repairs setup at SS
# first, where buffers that the hold repair put in may go again, and hold at FF after it keeps off
# the nets that this round leaves under 50 ps.
# Detailed routing took about 30 ps of setup at SS from the global route's estimate: grt-top-17's
# second round read -65.2 ps and route-top-7 -96.1 ps, grt-top-18 -24.5 ps and route-top-8 -52.0
# ps, each one corner a session. This repair therefore keeps 30 ps; the hold repair after it
# keeps the stage's 10 ps of setup.
# The setup repair's changes are routed before the hold repair opens an incremental route of its
# own. Where that route stops and the whole top is routed again (end_incremental_route,
# flow/stage.tcl), the new routes move the estimate: on grt-top-20 from +32.1 ps after the repair
# to -75.9 ps. The repair then runs again on the new routes, up to three rounds.
if {$round2 && $corner eq "ss"} {
  for {set round 1} {$round <= 3} {incr round} {
    set setup_before [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    repair_timing -setup -setup_margin 30 {*}$config(repair_args)
    set setup_repaired [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    legalize $block {*}$config(legalize_args)
    set rerouted [end_incremental_route $out_dir/6_grt_congestion_setup_$corner.rpt]
    estimate_parasitics -global_routing
    set setup_routed [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    puts [format "grt2 ss round %d: setup wns %.1f ps before, %.1f ps after the setup repair, %.1f ps routed%s" \
      $round $setup_before $setup_repaired $setup_routed [expr {$rerouted ? " (whole route)" : ""}]]
    global_route -start_incremental
    if {!$rerouted || $setup_routed >= 0} break
  }
}
unset_dont_use [get_lib_cells $tech(hold_cells)]
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 30 {*}$config(repair_args)
apply_dont_use
release_nets $held
legalize $block {*}$config(legalize_args)
check_placement -verbose
if {$stage eq "grt"} {
  end_incremental_route $out_dir/6_grt_congestion_hold_$corner.rpt
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set after [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
report_checks -path_delay min -format full_clock_expanded -digits 1
report_cells $block $tech(slvt_cap_pct)
report_design_area
puts [format "%s_hold %s: hold wns %.1f ps before, %.1f ps after, tns %.1f ps" $stage $corner $before $after $tns]
if {$corner eq "ss"} {
  write_setup_critical_nets $block $out_dir/${output}_critical.txt 50.0
}
plain_clone_names [ord::get_db_block]
hold_tree_cells $block 0
check_tree_cells $block
write_db $out_dir/$output.odb

# the guard before detailed routing reads the second round: setup after its SS session, hold
# after its FF session (route_guard, flow/stage.tcl)
if {$round2} {
  if {$corner eq "ss"} {
    route_guard [sta::time_sta_ui [sta::worst_slack_scene $scene max]] {}
  } else {
    route_guard {} $after
  }
}
