source flow/views.tcl
source flow/cells.tcl
source flow/stage.tcl

# hold repair of a tree-built or globally routed database with the fast corner alone. With both
# corners loaded, the timer gives clk_ctrl the slow corner's latency up to its gate and reports
# hold misses of up to 230 ps that sign-off, one corner at a time, does not see.
if {$corners ne "ff"} { error "hold repair runs with CORNER=ff alone, not with $corners" }
set stage $::env(STAGE)
switch -- $stage {
  cts { set input 5_1_cts; set output 5_cts }
  grt { set input 6_1_grt; set output 6_grt }
  default { error "STAGE must be cts or grt, not $stage" }
}
read_db $out_dir/$input.odb
apply_dont_use
set block [ord::get_db_block]

source $tech(rc)
set layers [dict create {*}$tech(layers,$design)]
set_routing_layers -signal [dict get $layers signal_min]-[dict get $layers signal_max] \
  -clock [dict get $layers clock_min]-[dict get $layers clock_max]
read_stage_constraints $design
if {$stage eq "cts"} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
set before [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]

# Setup cannot be seen at the slow corner here. A path with no setup slack at SS keeps about
# 350 ps at FF, so buffers stay off paths with less than 250 ps of setup slack at FF, and the next
# stage reads setup at SS again.
set hold_margin 10
set setup_margin_ff 250
unset_dont_use [get_lib_cells $tech(hold_cells)]
if {$stage eq "grt"} {
  global_route -start_incremental
}
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin_ff -max_buffer_percent 30
apply_dont_use
detailed_placement
check_placement -verbose
if {$stage eq "grt"} {
  global_route -end_incremental -congestion_report_file $out_dir/6_grt_congestion_hold.rpt
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

set after [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene ff] min]]
report_checks -path_delay min -format full_clock_expanded -digits 1
report_cells $block $tech(slvt_cap_pct)
report_design_area
puts [format "%s_hold ff: hold wns %.1f ps before, %.1f ps after, tns %.1f ps" $stage $before $after $tns]
write_db $out_dir/$output.odb
