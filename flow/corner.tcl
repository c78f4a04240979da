source flow/views.tcl
source flow/cells.tcl
source flow/stage.tcl

# routed timing at one corner, for a level whose generated clock mixes corners when both are
# loaded (flow/hold.tcl)
if {[llength $corners] != 1} { error "set CORNER to one corner" }
set stage $::env(STAGE)
read_db $out_dir/$stage.odb
source $tech(rc)
# a database from before plain_clone_names (flow/cells.tcl) names its cloned gates' nets with a
# "/" that read_spef does not find: those nets take the placement estimate, and the log says so
set unplain [llength [lsearch -all [lmap net [[ord::get_db_block] getNets] {$net getName}] "clone*/*"]]
if {$unplain} {
  puts "corner: $unplain nets of cloned gates are not found in the extraction; they take the placement estimate"
  estimate_parasitics -placement
}
read_spef $out_dir/$stage.spef
read_stage_constraints $design

set scene [sta::find_scene $corners]
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
puts [format "%s %s alone: setup wns %.1f ps  tns %.1f ps  hold wns %.1f ps  tns %.1f ps" $stage $corners \
  [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
  [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
