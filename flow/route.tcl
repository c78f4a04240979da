source flow/views.tcl
source flow/cells.tcl
source flow/stage.tcl

read_db $out_dir/6_grt.odb
apply_dont_use
set block [ord::get_db_block]

set_grt_layers $design

# A global route that weighs each layer's resistance (-resistance_aware) read cts-top-16 at
# -130.6 ps at SS before its repairs (TNS -1,831 ps), against -202.0 ps (TNS -10,799 ps) without;
# its long nets climb to the upper layers. The incremental routes of the repairs after it stopped
# on a net that repair_design had added (GRT-0183, heap underflow in 3D maze routing), so the
# global-route stage repairs on the plain route, and a level may have the top routed globally
# again here, whole and resistance-aware, before the detailed route follows its guides.
if {[info exists config(route_resistance_aware)] && $config(route_resistance_aware)} {
  source $tech(rc)
  read_stage_constraints $design
  set constraints_read 1
  global_route -resistance_aware -congestion_report_file $out_dir/7_grt_congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_stage route_guides 0
}

# detailed route on the global route's guides; a level may end the router's passes early and
# leave its last markers to the ECO stage
set route_args {}
if {[info exists config(droute_end_iter)]} {
  lappend route_args -droute_end_iter $config(droute_end_iter)
}
detailed_route -output_drc $out_dir/7_route_drc.rpt -verbose 1 {*}$route_args

# antennas by the technology's rules; diodes cost one more detailed route
if {[check_antennas -report_file $out_dir/7_route_antennas.rpt]} {
  repair_antennas -iterations 3
  detailed_route -output_drc $out_dir/7_route_drc.rpt -verbose 1 {*}$route_args
  if {[check_antennas -report_file $out_dir/7_route_antennas.rpt]} {
    error "antenna violations remain after repair"
  }
}

# the router leaves its remaining markers in the report; the ECO stage routes their nets again
set markers 0
if {[file exists $out_dir/7_route_drc.rpt]} {
  set channel [open $out_dir/7_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "route: $markers router markers"
plain_clone_names [ord::get_db_block]
write_db $out_dir/7_route.odb

# routed timing by extraction, after the database is written because extraction drops the
# router's patches; the parasitics serve the ECO stage (the constraints are read once a session:
# a second read would set the ports' delays against a reference pin again, which the timer refuses)
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
write_spef $out_dir/7_route.spef

# one set of extraction rules serves both corners; read for each, so that neither is left unannotated
foreach corner $corners {
  read_spef -corner $corner $out_dir/7_route.spef
}
if {![info exists constraints_read]} {
  source $tech(rc)
  read_stage_constraints $design
}
set setup_margin 0
report_stage route $setup_margin
