source flow/views.tcl
source flow/cells.tcl
source flow/stage.tcl

read_db $out_dir/4_placed.odb
apply_dont_use
set block [ord::get_db_block]

# parasitics estimate and layers; the tree is estimated on M5, whose 19 ohm/um is well below
# the platform's 51 ohm/um clock figure
source $tech(rc)
set_wire_rc -clock -layer M5
set layers [dict create {*}$tech(layers,$design)]
set_routing_layers -signal [dict get $layers signal_min]-[dict get $layers signal_max] \
  -clock [dict get $layers clock_min]-[dict get $layers clock_max]

# clocks before the tree
set ::flow_scan_free 1
read_sdc constraints/$design.func.sdc

# the SRAM clock pins leave their nets for the build, so that the builder puts no SRAM on a
# macro tree of its own, clocked well ahead of the registers
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $tech(macros)} continue
  set pin [$inst findITerm clk]
  lappend sram_clocks $pin [$pin getNet]
  $pin disconnect
}
# at the top, their clock gates leave it too (flow/cts_top.tcl, hang_sram_gates)
set sram_gates {}
if {$design eq "goldeye_fgp"} {
  foreach {pin net} $sram_clocks {
    set gate [[lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getInst]
    if {![string match ICG* [[$gate getMaster] getName]]} { error "[[$pin getInst] getName] is clocked by [$gate getName], not a clock gate" }
    lappend sram_gates $gate [$pin getInst]
    [$gate findITerm CLK] disconnect
  }
}

# the top feeds the slices' clock pins itself once the tree is built
if {$design eq "goldeye_fgp"} {
  source flow/cts_top.tcl
  block_slice_row $block
  set slice_pins [detach_slice_clocks $block]
}
clock_buffers_only 1
clock_tree_synthesis -root_buf $tech(clock_root) -buf_list $tech(clock_buffers) \
  -sink_clustering_enable -repair_clock_nets {*}$config(cts_args)
if {$design eq "goldeye_fgp"} {
  set_propagated_clock [all_clocks]
  feed_control_gate $block
  hang_far_gates $block $config(gate_reach)
  place_clock_leaves $block
  # Some gated branches hang a handful of registers spread over 100 um on one leaf (u_params),
  # which the leaf's place cannot help; their wires get repeaters.
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $config(clock_wire_length)
  # the leaves against the registers' mean, before the slices' branches are trimmed to it
  balance_clock_leaves $block $config(skew_limit)
  build_slice_branch $block $slice_pins $corners
}

# each SRAM clock pin back on its gate's output, a leaf of the register tree. The wrapper's ICGx1
# alone gives the pin about 380 ps of slew at the slow corner, so a clock buffer placed on the
# gate drives the pin.
set db [ord::get_db]
foreach {pin net} $sram_clocks {
  set path [file dirname [[$pin getInst] getName]]
  set gate [[lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getInst]
  set buffer [odb::dbInst_create $block [$db findMaster [lindex $tech(clock_buffers) 0]] $path/ram_clock_buffer]
  set leaf [odb::dbNet_create $block $path/ram_clock]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf
  $buffer setLocation {*}[$gate getLocation]
  $buffer setPlacementStatus PLACED
}
global_connect
if {$design eq "goldeye_fgp"} {
  hang_sram_gates $block $sram_gates
  feed_reset_sync $block
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $config(clock_wire_length)
}
clock_buffers_only 0
check_tree_cells $block
estimate_parasitics -placement

# port budgets follow the tree
read_stage_constraints $design
report_stage cts_built 0

# setup to a margin over the routed result, at the slow corner
set setup_margin 20
set_max_fanout $config(max_fanout) [current_design]
hold_tree_cells $block 1
repair_design {*}$config(repair_design_args)
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 {*}$config(repair_args)
hold_tree_cells $block 0
check_tree_cells $block
# at the top, the control clock gate climbs again once the port budgets follow the tree and the
# repair has served its enable's path from the port (flow/cts_top.tcl, climb_control_gate).
# Climbed after the leaf balance but before the repairs, the gate stopped at 7 levels with
# clk_ctrl's registers 213 ps after clk_core's, its enable's wire not yet buffered (+9.5 ps).
if {$design eq "goldeye_fgp"} {
  climb_control_gate $block
  estimate_parasitics -placement
  clock_buffers_only 1
  repair_clock_nets -max_wire_length $config(clock_wire_length)
  clock_buffers_only 0
  check_tree_cells $block
  estimate_parasitics -placement
}

# hold at the fast corner with 10 ps to spare, half of it kept inside the slice and half for
# the difference between this estimate and extraction; the delay cells serve hold alone
# A level with a generated clock deep in its tree repairs hold in a session of its own at the
# fast corner (flow/hold.tcl), because with both corners loaded the timer gives that clock the
# slow corner's latency up to its gate and shows hold misses that do not exist.
set hold_margin 10
if {!$config(hold_session)} {
  unset_dont_use [get_lib_cells $tech(hold_cells)]
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 30 {*}$config(repair_args)
  apply_dont_use
}

legalize $block {*}$config(legalize_args)
check_placement -verbose
estimate_parasitics -placement

report_cells $block $tech(slvt_cap_pct)
report_design_area
report_stage cts $setup_margin
if {$design eq "goldeye_fgp"} {
  report_clock_slew 60
}

plain_clone_names [ord::get_db_block]
write_db $out_dir/[expr {$config(hold_session) ? "5_1_cts" : "5_cts"}].odb
if {$design eq "goldeye_fgp"} {
  report_top_clock $block $corners
}
