# functional constraints on a built tree; port budgets then count from the mean register arrival.
# scan_en and scan_mode stay free so that shift paths are repaired too. A name that matches
# nothing stops the stage.
# An incremental route after a repair can end congested where the whole route had cleared its
# overflow in extra iterations: on cts-top-20's tree the route after repair_design's 1,126
# buffers stopped on GRT-0116, and grt-top-17's, after 1,103, did not. It can also stop on the
# router's own count: on grt-top-20's second round, after the setup repair at SS, GRT-0304 (a net's
# segments not restored from its guides) and then GRT-0228 (an edge usage of 65535). The repaired
# design is then routed whole again, with the extra iterations, and only an overflow there stops
# the flow.
proc end_incremental_route {report} {
  if {![catch {global_route -end_incremental -congestion_report_file $report} message]} { return 0 }
  if {![regexp {GRT-0116|GRT-0228} $message]} { error $message }
  puts "global route: the incremental route stopped ($message); the whole design is routed again"
  set_grt_layers $::design
  pin_access
  if {[catch {global_route -congestion_report_file $report -verbose} message]} {
    write_db $::out_dir/6_grt_failed.odb
    error "global route overflow: $message"
  }
  return 1
}

# Detailed routing starts only from a global route that is near closure: setup at SS no worse
# than -25 ps and hold at FF not negative; an empty figure is not judged in that session. A level
# that repairs hold in sessions of one corner each (the top) is judged in its second round
# (flow/hold.tcl), setup after the SS session and hold after the FF session, on the databases
# that lead to the detailed route; with both corners loaded its control clock mixes the corners.
# The stage's database is written before the guard.
proc route_guard {setup hold} {
  set words {}
  foreach {name figure floor corner} [list setup $setup -25 SS hold $hold 0 FF] {
    if {$figure eq ""} continue
    lappend words [format "%s %.1f ps at %s (floor %d ps)" $name $figure $corner $floor]
    if {$figure < $floor} { set failed 1 }
  }
  puts "route guard: [join $words {, }]"
  if {[info exists failed]} {
    error "timing at global route ([join $words {, }]) is too far off for detailed routing"
  }
}

# The port budgets count from the register nearest the clock's mean arrival, which the SDC picks
# when it is read (at_mean_arrival), from the parasitics loaded at that moment; sign-off reads the
# SDC after its extraction. Each stage therefore loads its parasitics first. Read before them, on
# grt-top-19's result at SS, the constraints took as the reference a register that the estimate
# then put 166 ps after clk_core's mean (892.6 against 726.2 ps): an input path read -78.8 ps of
# setup, and the worst hold +25.4 ps. Read after the estimate: setup -11.3 ps, hold -80.4 ps, on
# input paths that the hold sessions had judged against the late reference.
proc read_stage_constraints {design} {
  set ::flow_scan_free 1
  set ::clock_tree_built 1
  sta::redirect_string_begin
  read_sdc constraints/$design.func.sdc
  set sdc_log [sta::redirect_string_end]
  puts $sdc_log
  if {[regexp {STA-0366|STA-0367|STA-0368|STA-0369|not found} $sdc_log]} {
    error "constraints/$design.func.sdc names objects that do not exist"
  }
  set_propagated_clock [all_clocks]
}

# setup at the slow corner, hold at the fast one, and the stage's setup slack less its margin; a
# session with one corner loaded reports both on that corner
proc report_stage {stage setup_margin} {
  set setup_corner [expr {"ss" in $::corners ? "ss" : [lindex $::corners 0]}]
  set hold_corner [expr {"ff" in $::corners ? "ff" : [lindex $::corners 0]}]
  puts "== $stage"
  report_checks -path_delay max -scenes $setup_corner -format full_clock_expanded -digits 1
  report_checks -path_delay min -scenes $hold_corner -format full_clock_expanded -digits 1
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    set setup [sta::worst_slack_scene $scene max]
    set hold [sta::worst_slack_scene $scene min]
    set tns [sta::total_negative_slack_scene_cmd $scene max]
    puts [format "%s %s: setup wns %.1f ps  tns %.1f ps  hold wns %.1f ps" $stage $corner \
      [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
  }
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $setup_corner] max]]
  puts [format "%s: setup slack %.1f ps, less its margin of %.1f ps: %.1f ps" $stage $setup \
    $setup_margin [expr {$setup - $setup_margin}]]
  report_clock_skew -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# register clock pins' slew, the largest over the loaded corners, against sign-off's 60 ps limit,
# which it judges at TT; the slow corner reads higher, so the count is an upper bound
proc report_clock_slew {limit_ps} {
  set over 0
  set worst 0.0
  set worst_pin ""
  set total 0
  foreach pin [get_pins -hierarchical -quiet */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    incr total
    if {$slew > $limit_ps} { incr over }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "clock slew (%s): %d of %d register clock pins over %.0f ps, worst %.1f ps at %s" \
    [join $::corners /] $over $total $limit_ps $worst $worst_pin]
}

# Nets whose driver has less than threshold ps of setup slack on the loaded corner, written one
# name a line for the fast-corner hold session after (flow/hold.tcl, flow/eco_session.tcl), which
# cannot see setup at the slow corner. Returns how many.
proc write_setup_critical_nets {block file threshold} {
  set critical {}
  set unnamed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} {
        incr unnamed
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack < $threshold} {
        lappend critical [$net getName]
      }
    }
  }
  if {$unnamed > 100} { error "$unnamed drivers could not be timed by name" }
  set critical [lsort -unique $critical]
  set channel [open $file w]
  puts $channel [join $critical \n]
  close $channel
  puts [format "%d nets under %.0f ps of setup slack (%d drivers not found by name)" [llength $critical] \
    $threshold $unnamed]
  return [llength $critical]
}

# The hold repair puts no buffer on the nets named in file (write_setup_critical_nets), so that it
# delays a hold path where it leaves a setup-critical one. Returns the nets, for release_nets.
proc hold_off_nets {block file} {
  set channel [open $file]
  set names [split [string trim [read $channel]] \n]
  close $channel
  set nets {}
  foreach name $names {
    if {$name eq ""} continue
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "no net $name from $file" }
    $net setDoNotTouch 1
    lappend nets $net
  }
  puts "[llength $nets] setup-critical nets take no hold buffer"
  return $nets
}
proc release_nets {nets} {
  foreach net $nets {
    $net setDoNotTouch 0
  }
}

# the global router's layers and the share of each layer that it holds back, as the global-route
# stage set them (flow/grt.tcl); the route stage routes globally again with them
proc set_grt_layers {design} {
  global tech config
  set layers [dict create {*}$tech(layers,$design)]
  set signal_min [dict get $layers signal_min]
  set signal_max [dict get $layers signal_max]
  set_routing_layers -signal $signal_min-$signal_max \
    -clock [dict get $layers clock_min]-[dict get $layers clock_max]
  set_global_routing_layer_adjustment $signal_min-$signal_max 0.25
  # a level may hold back more of its lower layers for the detailed router's pin access
  foreach {layer adjustment} [expr {[info exists config(grt_adjustments)] ? $config(grt_adjustments) : {}}] {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  # and may hold back less in some regions, {x0 y0 x1 y1 layer adjustment ...} in um
  foreach {x0 y0 x1 y1 layer adjustment} [expr {[info exists config(grt_region_adjustments)] ? $config(grt_region_adjustments) : {}}] {
    set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment $adjustment
  }
}

# the clock tree draws only on the technology's clock buffers and its root cell
proc check_tree_cells {block} {
  global tech
  set tree_cells [concat $tech(clock_buffers) $tech(clock_root)]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master] || $master in $tree_cells} continue
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
        error "[$inst getName] drives a clock net with $master, which is not in the technology's clock-buffer list"
      }
    }
  }
}

# The setup repairs after the tree swap cells by slack, clock buffers too: grt-top-21's put 13 of
# the tree's buffers on their SLVT twins. Each stage after the tree marks every cell that drives
# a clock net dont_touch while it repairs, and clears the mark before it writes its database.
proc hold_tree_cells {block on} {
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "CLOCK"} {
        $inst setDoNotTouch $on
      }
    }
  }
}

# The clock repairs (clock_tree_synthesis -repair_clock_nets, repair_clock_nets) take any buffer
# of the library: on place-top-15's tree one put a BUFx12f_ASAP7_75t_SL on a clock net. While
# the tree is built every other buffer and inverter is barred.
proc clock_buffers_only {on} {
  global tech
  set tree_cells [concat $tech(clock_buffers) $tech(clock_root)]
  set others {}
  foreach cell [get_lib_cells -quiet {*/BUF* */INV*}] {
    if {[get_name $cell] ni $tree_cells} { lappend others $cell }
  }
  if {$on} {
    set_dont_use $others
  } else {
    unset_dont_use $others
    apply_dont_use
  }
}
