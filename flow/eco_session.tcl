source flow/views.tcl
source flow/cells.tcl
source flow/stage.tcl
source flow/reroute.tcl

# Timing repair of the routed top in sessions of one corner each, before the ECO's new route
# (flow/eco.tcl). With both corners loaded the timer gives clk_ctrl, generated at its gate deep in
# the tree, the slow corner's latency up to that gate: the ECO of route-top-5 read -151.7 ps of
# setup there against -68.5 ps at SS alone, and its setup repair spent its passes on those paths
# (stopped at -114.0 ps). The sessions:
#   1, SS: setup repair on the route's extraction; buffers may be removed, hold buffers too
#   2, FF: hold repair, kept off nets that had less than 50 ps of setup slack at SS after session 1
#      and off paths with less than 250 ps of setup slack at FF (flow/hold.tcl)
#   3, SS: clock advance (below), setup repair again without removing buffers, then hold at SS
#   4, FF: hold repair as in session 2, kept off the nets that session 3 left under 50 ps at SS
# Each session estimates every net from placement and then reads the route's extraction without
# the nets whose pins the sessions before it changed (flow/spef_drop.py). The route's nets, cells and
# clock guides as routed are kept for the new route in $out_dir/8_eco_state.tcl.
if {[llength $corners] != 1} { error "an ECO session runs with one corner, not $corners" }
set step $::env(ECO_STEP)
switch -- $step/$corners {
  1/ss { set input 7_route; set output 8_1_eco }
  2/ff { set input 8_1_eco; set output 8_2_eco }
  3/ss { set input 8_2_eco; set output 8_3_eco }
  4/ff { set input 8_3_eco; set output 8_4_eco }
  default { error "ECO_STEP $step does not run at $corners" }
}
read_db $out_dir/$input.odb
plain_clone_names [ord::get_db_block]
apply_dont_use
set block [ord::get_db_block]
hold_tree_cells $block 1
set state $out_dir/8_eco_state.tcl
if {$step == 1} {
  eco_snapshot $block
  set eco_clock_guides [save_clock_guides $block]
  set channel [open $state w]
  foreach name {eco_before eco_masters eco_places} {
    puts $channel [list set ::$name [set ::$name]]
  }
  puts $channel [list set ::eco_clock_guides $eco_clock_guides]
  close $channel
  # The new route lays every signal net out again, so their wires and guides go here: with them in
  # place the first repair stopped in the global router's callback on a cell swap (signal 11).
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    $net clearGuides
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  source flow/chain_end.tcl
  set chain_fixes [fix_chain_ends $block]
  puts "eco session: $chain_fixes chain ends swapped"
} else {
  source $state
}

set layers [dict create {*}$tech(layers,$design)]
set_routing_layers -signal [dict get $layers signal_min]-[dict get $layers signal_max] \
  -clock [dict get $layers clock_min]-[dict get $layers clock_max]
source $tech(rc)

# nets whose pins differ from the route's. A net whose driver was only resized or moved keeps its
# extraction, which still fits its wires. Estimated from placement, such nets read up to 43 ps
# less delay a stage than extracted on the parameter SRAM's address path of route-top-5
# (u_params.wire25273's input net, whose driver session 1 had resized): session 3 then read
# +5.4 ps at SS, and -17.2 ps with those nets kept from the extraction.
proc connections {pins} {
  return [lsort [lmap pin $pins {lrange $pin 0 1}]]
}
proc changed_nets {block} {
  set changed {}
  dict for {name pins} [net_signatures $block] {
    if {![dict exists $::eco_before $name]
        || [connections [dict get $::eco_before $name]] ne [connections $pins]} {
      lappend changed $name
    }
  }
  return $changed
}
# every net from placement, then the route's extraction for the nets whose pins it still matches
proc load_parasitics {block output} {
  global out_dir step
  set changed [changed_nets $block]
  set channel [open $out_dir/${output}_changed.txt w]
  puts $channel [join $changed \n]
  close $channel
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  puts [exec $python flow/spef_drop.py $out_dir/7_route.spef $out_dir/${output}_changed.txt $out_dir/${output}_in.spef]
  puts "eco session $step: [llength $changed] nets whose pins changed since the route keep their estimates"
  estimate_parasitics -placement
  read_spef $out_dir/${output}_in.spef
  file delete $out_dir/${output}_in.spef
}
load_parasitics $block $output
read_stage_constraints $design

set scene [sta::find_scene $corners]
proc figures {scene} {
  return [format "setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
puts "eco session $step $corners before: [figures $scene]"

# Clock advance. The control clock's registers come 121 ps after clk_core's on average at SS
# (route-top-5: 751.4 against 630.1 ps), behind delay buffers that the tree builder put in to
# balance clk_ctrl's register branch against its SRAM branch; session 1's own reading of its
# worst path left (-53.7 ps) starts at such a register (u_regs.win_gauss, clock at 824 ps) and
# ends at the parameter SRAM's address. On route-top-5 the next sessions read that path above
# the margin, and the advance removed nothing. For each endpoint under the margin whose path starts at a register, the
# delay buffers (delaybuf_*) nearest that register on its clock path, two at most, are taken out
# when every register and SRAM that they clock keeps the margin plus 35 ps a buffer of setup
# slack on its inputs (the most that one BUFx24 stage was seen to take at SS). Hold of the paths
# that the advanced registers start is repaired at FF in session 4. Returns the buffers removed.
proc clock_driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}
proc clock_pin_of {inst} {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] eq "CLOCK" || [[$term getMTerm] getName] in {CLK clk}} {
      return $term
    }
  }
  return ""
}
# registers and SRAMs under a clock net, through buffers, inverters and gates; at most limit
proc clock_sinks {net limit} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
        }
      } else {
        lappend sinks $inst
      }
      if {[llength $sinks] > $limit} { return "" }
    }
  }
  return $sinks
}
proc worst_input_slack {inst} {
  set worst ""
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    set pin [get_pins -quiet [$inst getName]/[[$term getMTerm] getName]]
    if {$pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}
proc clock_advance {block margin limit} {
  set removed {}
  # The paths' start points and slacks are read before any other query: a query that brings the
  # timing up to date frees the paths, and reading one after that stopped the session (signal 11).
  sta::worst_slack_cmd max
  set starts {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $margin -sort_by_slack] {
    lappend starts [get_property $path startpoint] [get_property $path slack]
  }
  foreach {start path_slack} $starts {
    if {[llength $removed] >= $limit} break
    set inst [$block findInst [get_full_name [get_cells -of_objects $start]]]
    if {$inst eq "NULL"} continue
    set clock_pin [clock_pin_of $inst]
    if {$clock_pin eq ""} continue
    # delay buffers up the register's clock path, nearest first
    set candidates {}
    set net [$clock_pin getNet]
    for {set level 0} {$level < 16 && $net ne "NULL" && [llength $candidates] < 2} {incr level} {
      set driver [clock_driver_of $net]
      if {$driver eq ""} break
      set cell [$driver getInst]
      if {[string match *delaybuf_* [$cell getName]] && [string match BUF* [[$cell getMaster] getName]]} {
        lappend candidates $cell
      }
      set input [$cell findITerm A]
      if {$input eq "NULL"} { set input [clock_pin_of $cell] }
      if {$input eq "" || $input eq "NULL"} break
      set net [$input getNet]
    }
    set count 0
    foreach cell $candidates {
      if {[lsearch -exact $removed [$cell getName]] >= 0} { incr count; continue }
      set sinks [clock_sinks [[$cell findITerm Y] getNet] 400]
      if {![llength $sinks]} break
      set worst ""
      foreach sink $sinks {
        set slack [worst_input_slack $sink]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
      }
      incr count
      if {$worst ne "" && $worst - 35.0 * $count < $margin} break
      puts [format "clock advance: %s (%d sinks, their inputs' worst setup slack %.1f ps) for %s at %.1f ps" \
        [$cell getName] [llength $sinks] [expr {$worst eq "" ? 0 : $worst}] [get_full_name $start] $path_slack]
      lappend removed [$cell getName]
    }
  }
  foreach name $removed {
    set cell [$block findInst $name]
    set in_net [[$cell findITerm A] getNet]
    set out_net [[$cell findITerm Y] getNet]
    foreach term [$out_net getITerms] {
      if {[$term getInst] eq $cell} continue
      $term disconnect
      $term connect $in_net
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $out_net
  }
  puts "clock advance: [llength $removed] delay buffers removed"
  return [llength $removed]
}

# The new route moves every wire, and with it the delay of long repeater stages: route-top-5's
# ECO (eco-top-5) read +5.4 ps at SS before its new route and -109.2 ps after it, on the
# parameter SRAM's address through a repeater stage of 144.9 ps. Setup keeps 20 ps at SS for it, and hold keeps 5 ps at FF for the difference to sign-off's extraction.
set setup_margin 20
set hold_margin 5
switch -- $step {
  1 {
    # the clock mends (flow/eco_clock.tcl) on the route's extraction; the nets that they change are
    # estimated from placement afterwards
    source flow/eco_clock.tcl
    if {[clock_mends $block]} {
      load_parasitics $block $output
    }
    report_clock_mends $block "clock mend, after"
    puts "eco session 1 ss after the clock mends: [figures $scene]"
    # slew and capacitance first: sign-off's timing part on eco-top-6 read 47 pins over the
    # 0.32 ns slew limit at SS (up to 0.689 ns in u_dist's router ports), route-top-5 two
    repair_design {*}$config(repair_design_args)
    repair_timing -setup -setup_margin $setup_margin {*}$config(repair_args)
  }
  2 - 4 {
    # The hold sessions after the tree and the global route put ten hold buffers (304 ps at SS) on
    # u_params.slot_committed[7]'s output for its path to u_regs.committed_q[7], a clk_ctrl
    # register 226 ps behind it at FF; the same net carries its path to cmd_error_toggle, which
    # then missed setup by 68.5 ps at SS (route-top-5). The FF session cannot see SS, so the nets
    # that the SS session before it left under 50 ps of setup slack take no buffer, and the repair
    # has to delay the hold path where it leaves the setup-critical one.
    set critical [hold_off_nets $block $out_dir/8_[expr {$step - 1}]_eco_critical.txt]
    # At FF, setup at the slow corner cannot be seen: a path with no setup slack at SS keeps about
    # 350 ps at FF, so buffers stay off paths with less than 250 ps (flow/hold.tcl).
    unset_dont_use [get_lib_cells $tech(hold_cells)]
    repair_timing -hold -hold_margin $hold_margin -setup_margin 250 -max_buffer_percent 30 {*}$config(repair_args)
    apply_dont_use
  }
  3 {
    # The core reset's synchronizer comes late on its leaf (flow/cts_top.tcl, feed_reset_sync):
    # the second ECO's sessions on eco-top-5 read its path into u_slice2's reset at -62.5 ps.
    # Its output register climbs the routed tree as the tree stage has it climb; the climb
    # estimates every net from placement, so the route's extraction is read again after it.
    source flow/cts_top.tcl
    feed_reset_sync $block
    load_parasitics $block $output
    if {[clock_advance $block $setup_margin 8]} {
      load_parasitics $block $output
    }
    puts "eco session 3 ss after the clock changes: [figures $scene]"
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal {*}$config(repair_args)
    unset_dont_use [get_lib_cells $tech(hold_cells)]
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -max_buffer_percent 30 {*}$config(repair_args)
    apply_dont_use
  }
}
if {$step in {2 4}} {
  release_nets $critical
}
eco_legalize $block $config(legalize_args)
check_placement -verbose
# nets under 50 ps of setup slack at SS, for the FF session after
if {$step in {1 3}} {
  write_setup_critical_nets $block $out_dir/${output}_critical.txt 50.0
}
puts "eco session $step $corners after: [figures $scene]"
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
report_cells $block $tech(slvt_cap_pct)
plain_clone_names [ord::get_db_block]
hold_tree_cells $block 0
check_tree_cells $block
write_db $out_dir/$output.odb
