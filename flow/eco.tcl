source flow/views.tcl
source flow/cells.tcl
source flow/stage.tcl
source flow/reroute.tcl

# A level that repairs in sessions of one corner each (config(eco_sessions), flow/eco_session.tcl)
# comes here with their result and the route's nets, cells and clock guides as they were routed,
# and only routes again. Otherwise the repair runs here with both corners loaded.
set sessions [expr {[info exists config(eco_sessions)] && $config(eco_sessions)}]
if {$sessions} {
  read_db $out_dir/8_4_eco.odb
  apply_dont_use
  set block [ord::get_db_block]
  source $out_dir/8_eco_state.tcl
  set layers [dict create {*}$tech(layers,$design)]
  set_routing_layers -signal [dict get $layers signal_min]-[dict get $layers signal_max] \
    -clock [dict get $layers clock_min]-[dict get $layers clock_max]
  source $tech(rc)
  estimate_parasitics -placement
  read_stage_constraints $design
  set setup_margin 0
  set marked {}
  if {[file exists $out_dir/7_route_drc.rpt]} {
    set channel [open $out_dir/7_route_drc.rpt]
    foreach {-> name} [regexp -all -inline {net:(\S+)} [read $channel]] {
      if {[lsearch -exact $marked $name] < 0 && $name ni {VDD VSS}} {
        lappend marked $name
      }
    }
    close $channel
  }
  if {!$config(eco_reroute_all)} { error "the ECO sessions need config(eco_reroute_all)" }
  set repair_timing 1
  set reroute_all 1
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    $net clearGuides
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
} else {
  read_db $out_dir/7_route.odb
  apply_dont_use
  set block [ord::get_db_block]
  eco_snapshot $block
  set eco_clock_guides [save_clock_guides $block]

  # chains that end on a synchronizer's first stage, which the stitch could leave before it paired
  # the stages of bused synchronizers (flow/chain_end.tcl); the swap is made ahead of the timer's
  # set-up, whose parasitics would otherwise be out of step with the netlist (EST-0104), and is
  # routed with the repair
  source flow/chain_end.tcl
  set chain_fixes [fix_chain_ends $block]

  set layers [dict create {*}$tech(layers,$design)]
  set signal_min [dict get $layers signal_min]
  set signal_max [dict get $layers signal_max]
  set_routing_layers -signal $signal_min-$signal_max \
    -clock [dict get $layers clock_min]-[dict get $layers clock_max]

  # routed timing from the route stage's extraction
  source $tech(rc)
  # A level that routes everything again (config(eco_reroute_all)) repairs without the incremental
  # global route, whose setup repair stopped on route-top-3 with RSZ-0074 (no tree from the global
  # route for a net that the hold repair had not touched): nets that the repair changes are
  # estimated from placement, the rest keep their extraction, and the whole layout is routed
  # globally again after the repair.
  set reroute_all [expr {[info exists config(eco_reroute_all)] && $config(eco_reroute_all)}]
  if {$reroute_all} {
    estimate_parasitics -placement
  }
  foreach corner $corners {
    read_spef -corner $corner $out_dir/7_route.spef
  }
  read_stage_constraints $design
  set setup_margin 0
  report_stage eco_before $setup_margin

  # hold keeps 8 ps inside the slice: the 5 ps that the top relies on, and 3 ps for the difference
  # between this extraction and sign-off's
  set hold_margin 8

  # A level whose control clock mixes corners when both are loaded (flow/hold.tcl) reads false hold
  # misses of up to 230 ps on the paths to and from that clock here. Each ECO route of the top
  # takes about as long as its first detailed route, so the stage still runs once with both
  # corners: those paths are left out of this session's hold repair only (they were repaired one
  # corner at a time after the tree and the global route, and flow/corner.tcl and sign-off judge
  # them on the result), and the rest keeps 5 ps for the difference to sign-off's extraction.
  # On grt-top-6, leaving them out gave -44.7 ps at FF and +9.4 ps at SS with both corners,
  # against -37.6 and -16.0 ps read one corner a session.
  if {$config(hold_session)} {
    set hold_margin 5
    set mixed [get_clocks $config(hold_mixed_clocks)]
    set_false_path -hold -from $mixed
    set_false_path -hold -to $mixed
  }
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
  foreach corner $corners {
    set hold [expr {min($hold, [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]])}]
  }
  set repair_timing [expr {$setup < $setup_margin || $hold < $hold_margin}]
  puts [format "eco: setup %.1f ps at SS, hold %.1f ps; repair %s" $setup $hold [expr {$repair_timing ? "yes" : "no"}]]

  # nets at the detailed router's last markers
  set marked {}
  if {[file exists $out_dir/7_route_drc.rpt]} {
    set channel [open $out_dir/7_route_drc.rpt]
    foreach {-> name} [regexp -all -inline {net:(\S+)} [read $channel]] {
      if {[lsearch -exact $marked $name] < 0 && $name ni {VDD VSS}} {
        lappend marked $name
      }
    }
    close $channel
  }
  puts "eco: [llength $marked] nets at router markers: $marked"

  if {$chain_fixes} {
    set repair_timing 1
  }

  if {!$repair_timing && ![llength $marked]} {
    puts "eco: nothing to repair"
    write_db $out_dir/8_eco.odb
    file copy -force $out_dir/7_route.spef $out_dir/8_eco.spef
    exit
  }

  if {$repair_timing && !$reroute_all} {
    global_route -start_incremental
  }
  # The repair builds its buffer trees from a net's routing where it has any, and stopped (RSZ-0074)
  # on a net whose old wires no longer reached the pins that the hold repair had left it, although
  # no incremental route was open. Such a level routes everything again anyway, so every signal
  # net loses its wires and guides here; the timer keeps the extraction of the unchanged nets.
  if {$repair_timing && $reroute_all} {
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      $net clearGuides
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  if {$repair_timing} {
    hold_tree_cells $block 1
    unset_dont_use [get_lib_cells $tech(hold_cells)]
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin {*}$config(repair_args)
    apply_dont_use
    repair_timing -setup -setup_margin $setup_margin {*}$config(repair_args)
    hold_tree_cells $block 0
    check_tree_cells $block
    if {$config(hold_session)} {
      unset_path_exceptions -hold -from $mixed
      unset_path_exceptions -hold -to $mixed
    }

    eco_legalize $block $config(legalize_args)
  }
}
# The detailed router reads the routed database again and runs its passes over the whole layout:
# on route-slice-4 with no change at all, its first pass took as long as the first pass of the
# slice's own route and left 446 M1 and M2 spacing markers, as many after its second pass. A
# level can therefore route everything again (config(eco_reroute_all)), globally and in detail, as
# its own route did. The level's limit on the passes applies here too.
set route_args {}
if {[info exists config(droute_end_iter)]} {
  lappend route_args -droute_end_iter $config(droute_end_iter)
}
set markers [eco_reroute $block $marked [expr {$repair_timing && !$reroute_all}] $out_dir/8_eco_drc.rpt \
  $route_args $reroute_all]
if {$markers} {
  write_db $out_dir/8_eco_markers.odb
  error "the ECO route left $markers markers"
}
plain_clone_names [ord::get_db_block]
write_db $out_dir/8_eco.odb

# timing of the patched layout by a fresh extraction
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
write_spef $out_dir/8_eco.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/8_eco.spef
}
report_stage eco $setup_margin
