# The slices' clock pins stay off the tree while it is built, so that the builder does not hang
# them on its macro tree with the clock gates. Each pin is then fed from the net ahead of the root
# buffer through a buffer of its own in the band, and delay stages at the root hold back the
# slices or the top's tree until the slices' registers, counted through the clock-tree path of
# the slice's view, meet the top's.

proc detach_slice_clocks {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fgp_slice"} continue
    set pin [$inst findITerm clk_core]
    lappend pins $pin
    $pin disconnect
  }
  return $pins
}

# mean clock arrival at the slices' registers less that at the top's, in ps, by corner
proc slice_clock_offset {pins corners} {
  set offsets {}
  dict for {corner each} [slice_clock_offsets $pins $corners] {
    dict set offsets $corner [expr {[tcl::mathop::+ {*}$each] / [llength $each]}]
  }
  return $offsets
}

# each slice's clock arrival at its registers less the top registers' mean, in ps, by corner
proc slice_clock_offsets {pins corners} {
  estimate_parasitics -placement
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
  set offsets {}
  foreach corner $corners {
    set times [lmap {pin arrival} $registers {dict get $arrival $corner}]
    set top [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set offsets $corner [lmap pin $pins {sta::time_sta_ui [expr {[slice_arrival $pin $corner] - $top}]}]
  }
  return $offsets
}

# the timer keeps no clock arrival on a block's own clock pin, so arrivals are taken at its driver,
# and a slice adds the clock-tree path of its view
proc driver_arrival {pin corner} {
  set driver [lindex [lmap term [[$pin getNet] getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
  set name [[$driver getInst] getName]/[[$driver getMTerm] getName]
  set vertex [lindex [[get_pins $name] vertices] 0]
  return [dict get [::clock_arrival::at_vertex $vertex rise 1] clk_core $corner]
}

proc slice_arrival {pin corner} {
  global slice_dir
  set arrival [driver_arrival $pin $corner]
  set channel [open $slice_dir/fgp_slice_$corner.lib]
  set view [read $channel]
  close $channel
  if {![regexp {pin\("clk_core"\).*?max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $view -> latency]} {
    error "the slice view $slice_dir/fgp_slice_$corner.lib gives no clock-tree path"
  }
  return [expr {$arrival + $latency * 1e-12}]
}

proc add_clock_buffer {block name driver location} {
  global tech
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tech(clock_root)] $name]
  set net [odb::dbNet_create $block ${name}_y]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driver
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $net
}

proc build_slice_branch {block pins corners} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set root [$block findInst clkbuf_0_clk_core]
  if {$root eq "NULL"} { error "the tree has no root buffer clkbuf_0_clk_core" }
  set root_net [[$root findITerm A] getNet]
  set loads [lmap term [$root_net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
  set root_location [$root getLocation]

  # one buffer under each slice's clock pin, 4 um into the band
  set branches {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set net [add_clock_buffer $block [[$pin getInst] getName]_clock $root_net [list $x [expr {$y - 4 * $dbu}]]]
    $pin connect $net
    lappend branches [$block findInst [[$pin getInst] getName]_clock]
  }

  # Each slice's branch first gets delay stages of its own, beside its buffer, until its registers
  # meet those of the latest slice. cts-top-6 clocked the four slices' registers -7.2, -28.9,
  # +22.6 and +40.1 ps from the top's mean at SS with one shared branch (the root's wires to the
  # four buffers differ in length), and flat timing of route-top-3 read the same spread.
  trim_slice_branches $block $pins $branches $corners

  # delay stages at the root, ahead of the slices' branches or of the top's tree, whichever is
  # early. The first stage also takes the long wires to the slices off the root net, so the step
  # of one more stage is measured from the second.
  set before [slice_clock_offset $pins $corners]
  if {[dict get $before ss] < 0} {
    set top_loads [lmap term $loads {[$term getInst] getName}]
    set delayed [lmap term [$root_net getITerms] {
      expr {[$term isInputSignal] && [[$term getInst] getName] ni $top_loads ? $term : [continue]}
    }]
    set prefix slice_clock_delay
  } else {
    set delayed $loads
    set prefix clock_delay
  }
  set nets [list $root_net]
  set offsets [list $before]
  for {set stage 0} {$stage < 2} {incr stage} {
    lappend nets [add_clock_buffer $block ${prefix}_$stage [lindex $nets end] $root_location]
    move_loads $delayed [lindex $nets end]
    lappend offsets [slice_clock_offset $pins $corners]
  }

  # the count that leaves the worse corner closest to zero
  set best 0
  set best_error inf
  for {set count 1} {$count <= 24} {incr count} {
    set error 0
    foreach corner $corners {
      set first [dict get [lindex $offsets 1] $corner]
      set step [expr {$first - [dict get [lindex $offsets 2] $corner]}]
      set error [expr {max($error, abs($first - ($count - 1) * $step))}]
    }
    if {$error < $best_error} {
      set best $count
      set best_error $error
    }
  }
  if {$best == 1} {
    move_loads $delayed [lindex $nets 1]
    odb::dbInst_destroy [$block findInst ${prefix}_1]
    odb::dbNet_destroy [lindex $nets 2]
  }
  for {set stage 2} {$stage < $best} {incr stage} {
    lappend nets [add_clock_buffer $block ${prefix}_$stage [lindex $nets end] $root_location]
    move_loads $delayed [lindex $nets end]
  }
  foreach corner $corners {
    puts [format "slice branch %s: slices' registers %+.1f ps from the top's with no delay stage, %+.1f with one, %+.1f with two" \
      $corner {*}[lmap offset $offsets {dict get $offset $corner}]]
  }
  puts "slice branch: $best delay stages ahead of [expr {$prefix eq "clock_delay" ? "the top's tree" : "the slices"}]"
}

# delay stages ahead of each slice's buffer, so that the slices' registers meet the latest slice's
# within half a stage at the worse corner; the step of a stage is measured on the earliest slice
proc trim_slice_branches {block pins branches corners} {
  set before [slice_clock_offsets $pins $corners]
  set ss [dict get $before ss]
  set latest [tcl::mathfunc::max {*}$ss]
  set earliest [lsearch -exact $ss [tcl::mathfunc::min {*}$ss]]
  if {$latest - [lindex $ss $earliest] < 5} {
    puts "slice trim: the slices' registers lie within 5 ps of each other; no stage added"
    return
  }
  set counts [lrepeat [llength $pins] 0]
  slice_delay_stage $block [lindex $branches $earliest] 0
  lset counts $earliest 1
  set after [slice_clock_offsets $pins $corners]
  set steps {}
  foreach corner $corners {
    dict set steps $corner [expr {[lindex [dict get $after $corner] $earliest] - [lindex [dict get $before $corner] $earliest]}]
  }
  set index 0
  foreach branch $branches {
    # the count that leaves the worse corner closest to the latest slice
    set best 0
    set best_error inf
    for {set count 0} {$count <= 8} {incr count} {
      set error 0
      foreach corner $corners {
        set offsets [dict get $before $corner]
        set target [tcl::mathfunc::max {*}$offsets]
        set error [expr {max($error, abs([lindex $offsets $index] + $count * [dict get $steps $corner] - $target))}]
      }
      if {$error < $best_error} {
        set best $count
        set best_error $error
      }
    }
    for {set stage [lindex $counts $index]} {$stage < $best} {incr stage} {
      slice_delay_stage $block $branch $stage
    }
    if {$best == 0 && [lindex $counts $index] == 1} {
      remove_slice_delay_stage $block $branch
    }
    lset counts $index $best
    incr index
  }
  set final [slice_clock_offsets $pins $corners]
  foreach corner $corners {
    puts [format "slice trim %s: slices' registers %s ps from the top's before, %s after; %.1f ps a stage" $corner \
      [join [lmap x [dict get $before $corner] {format %+.1f $x}] /] [join [lmap x [dict get $final $corner] {format %+.1f $x}] /] \
      [dict get $steps $corner]]
  }
  puts "slice trim: [join $counts /] delay stages ahead of the slices' buffers"
}

# one more delay stage ahead of a slice's buffer, placed beside it
proc slice_delay_stage {block branch stage} {
  set input [$branch findITerm A]
  set net [$input getNet]
  set name [$branch getName]_delay_$stage
  move_loads [list $input] [add_clock_buffer $block $name $net [$branch getLocation]]
}

proc remove_slice_delay_stage {block branch} {
  set input [$branch findITerm A]
  set stage [[clock_driver [$input getNet]] getInst]
  set net [$input getNet]
  move_loads [list $input] [[$stage findITerm A] getNet]
  odb::dbInst_destroy $stage
  odb::dbNet_destroy $net
}

proc move_loads {terms net} {
  foreach term $terms {
    $term disconnect
    $term connect $net
  }
}

# The builder balances the control clock gate against its own subtree and hangs a chain of some
# 24 delay buffers in front of it, which puts clk_ctrl about 600 ps behind clk_core. The chain is
# removed, and since clk_ctrl's registers still sit a gate and a subtree behind the core leaf
# that feeds the gate, the gate then moves up the core tree a level at a time while that brings
# them closer to the core registers, eight levels at most. After the tree's setup repair, with
# the port budgets on the tree, it climbs again, eight levels at most and while its own enable
# keeps its setup slack (climb_control_gate; see gate_enable_slack, control_clock_offset and
# control_enable_slack).
#
# The builder may clone the gate for its clusters (place-top-9: clone_1_u_clkrst/u_ctrl_cg/u_icg).
# clk_ctrl is generated at the gate's own output, so a clone's registers would be timed on
# clk_core, 600 ps apart from the rest of clk_ctrl; a clone's loads go back to the gate's output
# and the clone is removed.
proc feed_control_gate {block} {
  set gate [$block findInst u_clkrst/u_ctrl_cg/u_icg]
  if {$gate eq "NULL"} { error "no control clock gate u_clkrst/u_ctrl_cg/u_icg" }
  set merged [merge_gate_clones $block $gate]
  if {$merged} { puts "control clock gate: $merged clones merged back into the gate" }
  set clock_pin [$gate findITerm CLK]
  set removed 0
  while {1} {
    set net [$clock_pin getNet]
    set driver [clock_driver $net]
    if {$driver eq "" || ![string match *delaybuf_* [[$driver getInst] getName]] || [llength [$net getITerms]] != 2} break
    set buffer [$driver getInst]
    $clock_pin disconnect
    $clock_pin connect [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
  }

  lassign [climb_gate $clock_pin control_clock_offset {} 8] levels start offset
  puts [format "control clock gate: %d delay buffers removed ahead of it, %d levels up, clk_ctrl registers %+.1f ps from clk_core's at ss by late arrivals (%+.1f before)" \
    $removed $levels $offset $start]
}

# the control clock gate's second climb, eight levels at most while its own enable keeps a
# non-negative setup slack, and its branches' delays; once the port budgets follow the tree and
# the setup repair has served the enable's path from its port
proc climb_control_gate {block} {
  set gate [$block findInst u_clkrst/u_ctrl_cg/u_icg]
  set clock_pin [$gate findITerm CLK]
  lassign [climb_gate $clock_pin control_clock_offset [list control_enable_slack $gate] 8] levels start offset
  puts [format "control clock gate: %d levels up, clk_ctrl registers %+.1f ps from clk_core's at ss by late arrivals (%+.1f before), its enable's setup slack %.1f ps, its branch's enables' %.1f ps" \
    $levels $offset $start [control_enable_slack $gate] [gate_enable_slack $gate]]
  trim_control_delays $block
  balance_control_gates $block $::config(skew_limit)
}

# The gated branches of clk_ctrl (u_regs' clock_gate_N) stay where the builder hung them, behind
# its delay buffers. On route-top-8 at SS alone their registers came 68.6 to 175.9 ps after
# clk_core's mean (u_regs/clock_gate_0 +119.1 ps, behind u_regs/delaybuf_1_clk_ctrl), against
# +27.3 ps for the gate's ungated registers, and the worst path of that route (-52.0 ps) started
# at u_regs.win_gauss on clock_gate_0 and ended at the parameter SRAM's address. Their paths had
# room for an earlier clock: at least 122.9 ps of setup slack into their registers and 262.2 ps
# on their gates' enables. In rounds, each gate whose registers' mean lies more than the limit
# after clk_core's moves its clock pin one level up the tree (through buffers), and the step is
# kept while it brings that mean closer to zero, by late arrivals at SS (control_clock_offset).
# No slack guards the step: with both corners loaded the timer reads these gates' enables and
# their registers' inputs against clk_ctrl's mixed capture (flow/hold.tcl), and the limit leaves
# them about as late as the ungated registers. Buffers that a climb leaves without a load go.
proc control_register_offsets {} {
  estimate_parasitics -placement
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set times {}
  foreach pin [dict keys [dict get $all clk_core]] {
    set late [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
    set key [list clk_core ss rise]
    if {![dict exists $late $key]} { error "no late arrival of clk_core at SS at [get_full_name $pin]" }
    lappend times [dict get $late $key]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set offsets {}
  foreach pin [dict keys [dict get $all clk_ctrl]] {
    set late [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
    set key [list clk_ctrl ss rise]
    if {![dict exists $late $key]} { error "no late arrival of clk_ctrl at SS at [get_full_name $pin]" }
    dict set offsets [[sta::sta_to_db_inst [$pin instance]] getName] [list clk_ctrl [sta::time_sta_ui [expr {[dict get $late $key] - $mean}]]]
  }
  return $offsets
}

# the gated registers' summed distance from clk_core's mean, ps
proc gated_error {offsets gates} {
  set sum 0.0
  dict for {name group} $gates {
    set sum [expr {$sum + [llength $group] * abs([group_offset $offsets $group])}]
  }
  return $sum
}

proc balance_control_gates {block limit {rounds 8}} {
  set offsets [control_register_offsets]
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [string match u_clkrst/* [$inst getName]]} continue
    set registers [lmap name [gate_registers $inst] {expr {[dict exists $offsets $name] ? $name : [continue]}}]
    if {[llength $registers]} { dict set gates [$inst getName] $registers }
  }
  if {![dict size $gates]} { error "no clock gate on clk_ctrl's tree" }
  set start $offsets
  set done {}
  set passed {}
  set climbs {}
  set error [gated_error $offsets $gates]
  for {set round 0} {$round < $rounds} {incr round} {
    set moved 0
    dict for {name group} $gates {
      if {[dict exists $done $name] || [group_offset $offsets $group] <= $limit} continue
      set gate [$block findInst $name]
      set clock_pin [$gate findITerm CLK]
      set net [$clock_pin getNet]
      set driver [clock_driver $net]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { dict set done $name 1; continue }
      # not onto the control gate's own output: on cts-top-20's tree a climb there loaded the
      # ICGx1 with the root's siblings and put every clk_ctrl register 300 ps later
      set up [[[$driver getInst] findITerm A] getNet]
      set up_driver [clock_driver $up]
      if {$up_driver eq "" || ![string match BUF* [[[$up_driver getInst] getMaster] getName]]} { dict set done $name 1; continue }
      $clock_pin disconnect
      $clock_pin connect $up
      # One gate at a time, kept only when its own registers come closer to the mean and the gated
      # registers as a whole do too: a gate's pin on a net far from it lengthens that net's wire
      # and delays the other gates there. Taken in one round together, steps that each helped
      # their own branch left cts-top-21's u_regs/clock_gate_0 at +143.1 ps (+132.5 before).
      set next [control_register_offsets]
      set next_error [gated_error $next $gates]
      if {abs([group_offset $next $group]) < abs([group_offset $offsets $group]) && $next_error < $error} {
        dict incr climbs $name
        lappend passed [[$driver getInst] getName]
        set offsets $next
        set error $next_error
        incr moved
        continue
      }
      $clock_pin disconnect
      $clock_pin connect $net
      dict set done $name 1
    }
    if {!$moved} break
  }
  # buffers left without a load, and then the buffers that fed only those
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach name [lsort -unique $passed] {
      set buffer [$block findInst $name]
      if {$buffer eq "NULL"} continue
      set out [[$buffer findITerm Y] getNet]
      if {$out ne "NULL" && [llength [lmap term [$out getITerms] {expr {[$term isInputSignal] ? 1 : [continue]}}]]} continue
      set in [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      if {$out ne "NULL"} { odb::dbNet_destroy $out }
      incr removed
      set changed 1
      if {$in eq "NULL"} continue
      set upstream [clock_driver $in]
      if {$upstream ne "" && [string match BUF* [[[$upstream getInst] getMaster] getName]]} {
        lappend passed [[$upstream getInst] getName]
      }
    }
  }
  set offsets [control_register_offsets]
  dict for {name group} $gates {
    puts [format "control clock branch %s: %d registers, %d levels up, %+.1f ps from clk_core's mean at ss by late arrivals (%+.1f before)" \
      $name [llength $group] [expr {[dict exists $climbs $name] ? [dict get $climbs $name] : 0}] \
      [group_offset $offsets $group] [group_offset $start $group]]
  }
  puts "control clock branches: $removed buffers left without a load removed"
}

# The builder also balances clk_ctrl's own branches against each other with chains of delay
# buffers below the gate (delaybuf_N_clk_ctrl): on cts-top-18 six of them, 154 ps at SS, stood
# between the gate and the register branch that clocks u_regs' ungated registers, such as
# win_req, which then launched the parameter SRAM's address 160 ps after clk_core's mean at the
# global route. Each chain loses its buffers from its head one at a time while that brings the
# registers below it closer to clk_core's mean at SS, by late arrivals (see
# control_clock_offset); a removal that does not is undone.
proc trim_control_delays {block} {
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf_*_clk_ctrl [$inst getName]]} continue
    set driver [clock_driver [[$inst findITerm A] getNet]]
    if {$driver ne "" && [string match delaybuf_*_clk_ctrl [[$driver getInst] getName]]} continue
    set chain [list $inst]
    while {1} {
      set out [[lindex $chain end] findITerm Y]
      set loads [lmap term [[$out getNet] getITerms] {expr {[$term isInputSignal] ? [$term getInst] : [continue]}}]
      if {[llength $loads] != 1 || ![string match delaybuf_*_clk_ctrl [[lindex $loads 0] getName]]} break
      lappend chain [lindex $loads 0]
    }
    lappend chains $chain
  }
  set removed 0
  foreach chain $chains {
    set registers [clock_registers [[[lindex $chain end] findITerm Y] getNet]]
    if {![dict size $registers]} continue
    set head [[lindex $chain 0] getName]
    set offset [branch_clock_offset $registers]
    set start $offset
    set taken 0
    foreach buffer $chain {
      set in [[$buffer findITerm A] getNet]
      set out [[$buffer findITerm Y] getNet]
      set loads [lmap term [$out getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]
      move_loads $loads $in
      set next [branch_clock_offset $registers]
      if {abs($next) >= abs($offset)} {
        move_loads $loads $out
        break
      }
      set offset $next
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out
      incr taken
    }
    incr removed $taken
    puts [format "control clock delays: %d of %d buffers taken from the chain at %s, %d registers below it %+.1f ps from clk_core's at ss by late arrivals (%+.1f before)" \
      $taken [llength $chain] $head [dict size $registers] $offset $start]
  }
  return $removed
}

# the registers below a clock net, through clock buffers, inverters and gates: a dict of names
proc clock_registers {net} {
  set names {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend nets $next }
      } elseif {[string match ICG* $master]} {
        set next [[$inst findITerm GCLK] getNet]
        if {[[$term getMTerm] getName] eq "CLK" && $next ne "NULL"} { lappend nets $next }
      } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        dict set names [$inst getName] 1
      }
    }
  }
  return $names
}

# mean late arrival at SS at the given registers (a dict of names, clk_ctrl) less that at
# clk_core's registers, ps
proc branch_clock_offset {registers} {
  estimate_parasitics -placement
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set means {}
  foreach clock {clk_core clk_ctrl} {
    set times {}
    foreach pin [dict keys [dict get $all $clock]] {
      if {$clock eq "clk_ctrl" && ![dict exists $registers [[sta::sta_to_db_inst [$pin instance]] getName]]} continue
      set late [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
      set key [list $clock ss rise]
      if {![dict exists $late $key]} { error "no late arrival of $clock at SS at [get_full_name $pin]" }
      lappend times [dict get $late $key]
    }
    if {![llength $times]} { error "no $clock register of the branch is timed" }
    lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return [sta::time_sta_ui [expr {[lindex $means 1] - [lindex $means 0]}]]
}

# The gate's own enable comes from a port and its branch's gates' enables from clk_core's
# registers: the higher the gate climbs, the earlier its clock and the less time they have. At
# the root (place-top-9, 21 levels) the port's enable missed by 231.5 ps and a u_regs gate's by
# 288.8 ps at SS. A guard that stopped the climb before these got worse than at its start left
# the gate where the builder had put it on place-top-10, clk_ctrl's registers 181.5 ps after
# clk_core's, with the enables already at -271.7 ps there; the climb is bounded at eight levels
# again, as up to cts-top-8, and this figure is reported. These readings had both corners loaded,
# which times clk_ctrl's captures at the u_regs gates from the fast corner's early arrival at SS
# (see control_clock_offset); on cts-top-18 the offset so read stopped the gate at eight levels
# with clk_ctrl's registers 104 ps after clk_core's at SS alone, and the parameter SRAM's address
# from u_regs.win_req held grt-top-17's worst path. Both climbs are now judged by late arrivals,
# and the second, after the setup repair, is guarded by the gate's own enable alone (a clk_core
# path, control_enable_slack). The worst setup slack at SS, in ps, of the enables of the gate and
# of every gate on its branch, which the log reports.
proc gate_enable_slack {gate} {
  set pins [list [$gate getName]/ENA]
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set load [$term getInst]
      set master [[$load getMaster] getName]
      if {[string match ICG* $master]} {
        lappend pins [$load getName]/ENA
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set next [[$load findITerm Y] getNet]
        if {$next ne "NULL"} { lappend nets $next }
      }
    }
  }
  set worst ""
  foreach name $pins {
    set pin [get_pins $name]
    if {$pin eq ""} { error "no pin $name" }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { error "no enable of [$gate getName]'s branch is timed" }
  return $worst
}

# the builder's clones of a gate (clone_N_NAME): their loads go back to the gate's output and the
# clones are removed; returns how many
proc merge_gate_clones {block gate} {
  set output [[$gate findITerm GCLK] getNet]
  set merged 0
  foreach clone [$block getInsts] {
    if {![string match "clone_*_[$gate getName]" [$clone getName]]} continue
    set clone_net [[$clone findITerm GCLK] getNet]
    foreach term [$clone_net getITerms] {
      if {[$term getInst] eq $clone} continue
      $term disconnect
      $term connect $output
    }
    odb::dbInst_destroy $clone
    odb::dbNet_destroy $clone_net
    incr merged
  }
  return $merged
}

# moves a gate's clock pin up the tree a level at a time while that brings the offset that the
# command prefix measure returns (ps) closer to zero; returns the levels climbed and the offsets
# before and after
# A guard, when given, is a command prefix whose figure (a slack) may not fall below the lower of
# its starting value and zero.
proc climb_gate {clock_pin measure {guard {}} {most 64}} {
  set offset [{*}$measure]
  set start $offset
  if {[llength $guard]} {
    set floor [expr {min([{*}$guard], 0.0)}]
  }
  set levels 0
  while {$levels < $most} {
    set net [$clock_pin getNet]
    set driver [clock_driver $net]
    if {$driver eq "" || [[$driver getInst] findITerm A] eq "NULL"} break
    $clock_pin disconnect
    $clock_pin connect [[[$driver getInst] findITerm A] getNet]
    set next [{*}$measure]
    if {abs($next) >= abs($offset) || ([llength $guard] && [{*}$guard] < $floor)} {
      $clock_pin disconnect
      $clock_pin connect $net
      break
    }
    set offset $next
    incr levels
  }
  return [list $levels $start $offset]
}

# The SRAM wrappers' clock gates leave the tree for its build, with their SRAMs. Left on it,
# the builder hung the two column SRAMs' gates of place-top-7 on a leaf in the band, 250 um away,
# behind 22 delay buffers, and clocked those SRAMs 590 ps after the registers at SS. Each gate
# now hangs on the core tree's nearest ungated register leaf and climbs while that brings its
# SRAM's clock closer to the registers' mean. Where the builder splits the tree, the register
# tree (clk_core_regs) hangs below the gates' tree; on the gates' leaves the SRAMs of place-top-9
# came 300 to 314 ps before the registers at SS, so the register tree's leaves serve.
proc hang_sram_gates {block gates} {
  set leaves {}
  foreach pattern {clkbuf_leaf_*_clk_core_regs clkbuf_leaf_*_clk_core} {
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [clock_driver $net]
      if {$driver eq "" || ![string match $pattern [[$driver getInst] getName]]} continue
      lappend leaves $net {*}[[$driver getInst] getLocation]
    }
    if {[llength $leaves]} break
  }
  if {![llength $leaves]} { error "the core tree has no leaf buffer clkbuf_leaf_*_clk_core(_regs)" }
  foreach {gate sram} $gates {
    lassign [$gate getLocation] gx gy
    set best ""
    foreach {net x y} $leaves {
      set distance [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$best eq "" || $distance < $nearest} {
        set best $net
        set nearest $distance
      }
    }
    set clock_pin [$gate findITerm CLK]
    $clock_pin connect $best
    lassign [climb_gate $clock_pin [list sram_clock_offset $sram]] levels start offset
    puts [format "SRAM clock gate %s: on leaf %s %.1f um away, %d levels up, %s clocked %+.1f ps from the registers' mean at ss (%+.1f on the leaf)" \
      [$gate getName] [$best getName] [expr {$nearest / 1000.0}] $levels [$sram getName] $offset $start]
  }
}

# The builder may also hang a register branch's clock gate on a leaf far from it: on cts-top-25 it
# fed u_merge/u_fg/g_pack[2].u_pack/clock_gate_17, at x = 427 um in the band, from a leaf at the
# west column (79, 207 um), and the wire repair then strung eight repeaters along the way, so that
# the gate's 16 registers came 309 ps after clk_core's mean at SS. A clk_core gate whose clock
# driver lies more than the reach (um, Manhattan) away goes to the register tree's nearest leaf;
# the leaf balance then moves it up the tree while its registers come late. The control clock's
# gates (u_clkrst, u_regs) and the SRAM wrappers' gates (off the tree for its build) stay.
proc hang_far_gates {block reach} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set leaves {}
  foreach pattern {clkbuf_leaf_*_clk_core_regs clkbuf_leaf_*_clk_core} {
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [clock_driver $net]
      if {$driver eq "" || ![string match $pattern [[$driver getInst] getName]]} continue
      lappend leaves $net {*}[[$driver getInst] getLocation]
    }
    if {[llength $leaves]} break
  }
  if {![llength $leaves]} { error "the core tree has no leaf buffer clkbuf_leaf_*_clk_core(_regs)" }
  set moved 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} continue
    if {[string match u_clkrst/* [$gate getName]] || [string match u_regs/* [$gate getName]]} continue
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    if {$net eq "NULL"} continue
    set driver [clock_driver $net]
    if {$driver eq ""} continue
    lassign [$gate getLocation] gx gy
    lassign [[$driver getInst] getLocation] dx dy
    if {abs($dx - $gx) + abs($dy - $gy) <= $reach * $dbu} continue
    set best ""
    foreach {leaf x y} $leaves {
      set distance [expr {abs($x - $gx) + abs($y - $gy)}]
      if {$best eq "" || $distance < $nearest} {
        set best $leaf
        set nearest $distance
      }
    }
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved
    puts [format "far clock gate %s: driver %s %.1f um away, now on leaf %s %.1f um away" [$gate getName] \
      [[$driver getInst] getName] [expr {(abs($dx - $gx) + abs($dy - $gy)) / double($dbu)}] [$best getName] [expr {$nearest / double($dbu)}]]
  }
  puts "far clock gates: $moved moved to the register tree's nearest leaf"
}

# The core reset's synchronizer stands at the north end of the west column, and its output
# register's leaf comes late: at the tenth pass's global route (grt-top-15) its clock arrived at
# 813.1 ps at SS, 183 ps after the registers' mean on route-top-5, and its path through
# u_params' command logic to the enable of u_params.clock_gate_6 missed setup by 185.7 ps, the
# worst of that stage; the ninth pass's extraction read its branches into u_slice2 and u_slice3
# at -21.6 and -26.3 ps. That register's clock pin goes up the tree a level at a time while that
# brings its arrival closer to the registers' mean, eight levels at most. Only the synchronizer's
# first stage feeds it, by a wire, whose setup the earlier capture shortens by as much.
proc feed_reset_sync {block} {
  set found [lmap inst [$block getInsts] {
    expr {[string match {u_clkrst/u_core_rst_sync/q$*} [$inst getName]] ? $inst : [continue]}
  }]
  if {[llength $found] != 1} { error "no single register u_clkrst/u_core_rst_sync/q (found [llength $found])" }
  set register [lindex $found 0]
  lassign [climb_gate [$register findITerm CLK] [list register_clock_offset $register] {} 8] levels start offset
  puts [format "core reset synchronizer: %d levels up, its clock %+.1f ps from the registers' mean at ss (%+.1f before)" \
    $levels $offset $start]
}

# a register's clock arrival less the mean of clk_core's registers, in ps at the slow corner
proc register_clock_offset {register} {
  estimate_parasitics -placement
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
  set times [lmap {pin arrival} $registers {dict get $arrival ss}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set pin [get_pins [$register getName]/CLK]
  set vertex [lindex [$pin vertices] 0]
  return [sta::time_sta_ui [expr {[dict get [::clock_arrival::at_vertex $vertex rise 1] clk_core ss] - $mean}]]
}

# an SRAM's clock arrival less the mean of clk_core's registers, in ps at the slow corner
proc sram_clock_offset {sram} {
  estimate_parasitics -placement
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
  set times [lmap {pin arrival} $registers {dict get $arrival ss}]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [sta::time_sta_ui [expr {[driver_arrival [$sram findITerm clk] ss] - $mean}]]
}

proc clock_driver {net} {
  return [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
}

# mean arrival at clk_ctrl's registers less that at clk_core's, in ps at the slow corner, from
# the late arrivals. With both corners loaded, the timer gives the generated clock clk_ctrl the
# fast corner's early arrival at its gate in the slow corner too: on cts-top-18's tree the gate's
# output read 277.4 ps early at SS against 455.7 ps with SS alone, so the midway arrival at
# clk_ctrl's registers read 89 ps early (+14.6 ps from clk_core's mean against +103.7 ps with SS
# alone). The late arrivals are the same in both sessions, and the two offsets meet at zero.
proc control_clock_offset {} {
  estimate_parasitics -placement
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set means {}
  foreach clock {clk_core clk_ctrl} {
    set times {}
    foreach pin [dict keys [dict get $all $clock]] {
      set late [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
      set key [list $clock ss rise]
      if {![dict exists $late $key]} { error "no late arrival of $clock at SS at [get_full_name $pin]" }
      lappend times [dict get $late $key]
    }
    lappend means [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  return [sta::time_sta_ui [expr {[lindex $means 1] - [lindex $means 0]}]]
}

# setup slack at SS, in ps, of the control clock gate's own enable, a clk_core path, which the
# mixed corners leave alone. It is read once the port budgets follow the tree: before, the
# enable's port delay counts from the ideal clock edge, and at 14 levels on cts-top-18's
# placement the timer read +526.5 ps there against -63.5 ps with the budgets on the tree.
proc control_enable_slack {gate} {
  set pin [get_pins [$gate getName]/ENA]
  if {$pin eq ""} { error "no pin [$gate getName]/ENA" }
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF" || abs($slack) > 1e6} { error "[$gate getName]/ENA is not timed" }
  return $slack
}

# clock arrival at the slices' registers and the SRAMs against the top's registers, midway
# between early and late as sign-off measures it
proc report_top_clock {block corners} {
  global tech
  set registers [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]
  foreach corner $corners {
    set times [lmap {pin arrival} $registers {dict get $arrival $corner}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "clock %s: %d registers, arrival %.1f to %.1f ps, mean %.1f ps" $corner \
      [llength $times] [sta::time_sta_ui [tcl::mathfunc::min {*}$times]] \
      [sta::time_sta_ui [tcl::mathfunc::max {*}$times]] [sta::time_sta_ui $mean]]
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {$master eq "fgp_slice"} {
        set arrival [slice_arrival [$inst findITerm clk_core] $corner]
        set name "[$inst getName] registers"
      } elseif {$master in $tech(macros)} {
        set name [$inst getName]/clk
        set arrival [driver_arrival [$inst findITerm clk] $corner]
      } else {
        continue
      }
      puts [format "clock %s: %-34s %7.1f ps, %+7.1f ps from the mean" $corner $name \
        [sta::time_sta_ui $arrival] [sta::time_sta_ui [expr {$arrival - $mean}]]]
    }
  }
}

# The slices' row has no rows for top cells, but the tree builder only avoids blockages and
# placed blocks. A hard blockage over the row, its channels and the strips beside it keeps the
# builder's buffers out of the channels, from which legalization moved them up to 115 um.
proc block_slice_row {block} {
  set left {}
  set bottom {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fgp_slice"} continue
    set box [$inst getBBox]
    set left [expr {$left eq "" ? [$box xMin] : min($left, [$box xMin])}]
    set bottom [expr {$bottom eq "" ? [$box yMin] : min($bottom, [$box yMin])}]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] == $left && [$box yMin] == $bottom} return
  }
  set core [$block getCoreArea]
  odb::dbBlockage_create $block $left $bottom [$core xMax] [$core yMax]
}


# Leaf buffers of the tree to the middle of their sinks. On route-top-3 the builder's last buffers
# of gated branches in u_tplgen stood in a line at the edge of the generator's SRAMs, up to 45 um
# from the registers that they drive (its H-tree points fell on the SRAMs and were pushed out of
# them), and sign-off read 190 clock pins over the 60 ps clock slew limit at TT, up to 277 ps. A
# buffer whose loads are all sinks (the builder's dummy loads aside) moves to their mean position
# when that lies more than 10 um away; the legalizer then finds it a site.
proc place_clock_leaves {block} {
  set moved 0
  set before 0.0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_driver $net]
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {![string match clkbuf_* [$inst getName]] && ![string match wire* [$inst getName]]} continue
    set xs {}
    set ys {}
    set leaf 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set load [$term getInst]
      if {[string match clkload* [$load getName]]} continue
      set master [[$load getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set leaf 0
        break
      }
      lassign [$term getAvgXY] found x y
      if {!$found} { lassign [$load getLocation] x y }
      lappend xs $x
      lappend ys $y
    }
    if {!$leaf || ![llength $xs]} continue
    set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set distance [expr {abs($x + $width / 2 - $cx) + abs($y + $height / 2 - $cy)}]
    if {$distance <= 10000} continue
    $inst setLocation [expr {round($cx - $width / 2)}] [expr {round($cy - $height / 2)}]
    $inst setPlacementStatus PLACED
    incr moved
    set before [expr {$before + $distance}]
  }
  if {$moved} {
    puts [format "clock leaves: %d buffers moved to their sinks' middle, %.1f um away on average" $moved [expr {$before / $moved / 1000.0}]]
  } else {
    puts "clock leaves: every leaf buffer lies within 10 um of its sinks' middle"
  }
}

# {register {clock offset}}: each named register's (its database name) clock arrival less its
# clock's mean over all registers, in ps at the slow corner
proc register_offsets {names {means {}}} {
  estimate_parasitics -placement
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set offsets {}
  dict for {clock registers} $all {
    if {[dict exists $means $clock]} {
      set mean [dict get $means $clock]
    } else {
      set times [lmap {pin arrival} $registers {dict get $arrival ss}]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    dict set ::register_means $clock $mean
    dict for {pin arrival} $registers {
      dict set arrivals [[sta::sta_to_db_inst [$pin instance]] getName] [list $clock [sta::time_sta_ui [expr {[dict get $arrival ss] - $mean}]]]
    }
  }
  foreach name $names {
    if {[dict exists $arrivals $name]} { dict set offsets $name [dict get $arrivals $name] }
  }
  return $offsets
}

# Leaf balance. The builder balances the gated branches against the free ones coarsely: on
# eco-top-6 sign-off read clk_core's 11,658 registers at SS with 1,422 more than 50 ps after their
# mean (953 of them in u_tplgen, 402 in u_merge) and 670 more than 50 ps before it (321 in u_dist),
# and its port-skew check found 154 of the 625 registers on port paths over 50 ps. On cts-top-16's
# estimate the latest registers hang on the gated branches of u_tplgen's streams and u_merge. After
# the tree, in rounds, against clk_core's mean at SS as the tree left it:
# - a clock gate whose registers' mean lies more than the limit late moves its clock pin one level
#   up the tree (through buffers only), unless that takes its branch's enables' setup slack at SS
#   below the lower of its value before and zero;
# - a leaf net whose loads are all registers and whose mean lies more than the limit early gets
#   one more buffer ahead of its registers.
# A step that does not bring its registers closer to the mean is taken back and not tried again.

# the registers (database names) under a clock gate's output, through buffers
proc gate_registers {gate} {
  set found {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} continue
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set load [$term getInst]
      set master [[$load getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[[$term getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        lappend found [$load getName]
      }
    }
  }
  return $found
}

# {net registers}: the nets whose every load is a register's clock pin (the builder's dummy loads
# aside), with those registers
proc leaf_nets {block offsets} {
  set leaves {}
  dict for {name entry} $offsets {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [set pin [$inst findITerm CLK]] eq "NULL" || [set net [$pin getNet]] eq "NULL"} continue
    dict lappend leaves [$net getName] $name
  }
  set found {}
  dict for {net_name names} $leaves {
    set net [$block findNet $net_name]
    set loads 0
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      if {[string match clkload* [[$term getInst] getName]]} continue
      incr loads
    }
    if {$loads == [llength $names]} { dict set found $net_name $names }
  }
  return $found
}

proc group_offset {offsets names} {
  set values [lmap name $names {expr {[dict exists $offsets $name] ? [lindex [dict get $offsets $name] 1] : [continue]}}]
  if {![llength $values]} { return 0.0 }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc group_error {offsets names} {
  return [tcl::mathop::+ 0.0 {*}[lmap name $names {expr {[dict exists $offsets $name] ? abs([lindex [dict get $offsets $name] 1]) : [continue]}}]]
}

proc balance_clock_leaves {block limit {rounds 4}} {
  global config tech
  set db [ord::get_db]
  set names [dict keys [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk_core]]
  set names [lmap pin $names {[sta::sta_to_db_inst [$pin instance]] getName}]
  set ::register_means {}
  set offsets [register_offsets $names]
  set means $::register_means
  set start $offsets
  # the clock gates of clk_core's register branches: not the control clock's gate, and not the
  # SRAM wrappers' gates, which hang_sram_gates places
  set gates {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    if {[string match u_clkrst/* [$inst getName]]} continue
    set registers [gate_registers $inst]
    if {[llength $registers]} { dict set gates [$inst getName] $registers }
  }
  set done {}
  set climbs 0
  set stages 0
  set index 0
  for {set round 0} {$round < $rounds} {incr round} {
    set steps {}
    dict for {gate_name group} $gates {
      if {[dict exists $done gate:$gate_name]} continue
      if {[group_offset $offsets $group] <= $limit} continue
      set gate [$block findInst $gate_name]
      set clock_pin [$gate findITerm CLK]
      set net [$clock_pin getNet]
      set driver [clock_driver $net]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { dict set done gate:$gate_name 1; continue }
      set slack [sta::time_sta_ui [gate_enable_slack $gate]]
      $clock_pin disconnect
      $clock_pin connect [[[$driver getInst] findITerm A] getNet]
      lappend steps [list gate gate:$gate_name $group $clock_pin $net $slack $gate]
    }
    dict for {net_name group} [leaf_nets $block $offsets] {
      if {[dict exists $done $net_name]} continue
      if {[group_offset $offsets $group] >= -$limit} continue
      set net [$block findNet $net_name]
      set driver [clock_driver $net]
      if {$driver eq ""} { dict set done $net_name 1; continue }
      set stage [odb::dbInst_create $block [$db findMaster [lindex $tech(clock_buffers) 0]] skew_stage_[incr index]]
      set out [odb::dbNet_create $block skew_stage_${index}_y]
      $out setSigType CLOCK
      foreach name $group {
        set pin [[$block findInst $name] findITerm CLK]
        $pin disconnect
        $pin connect $out
      }
      [$stage findITerm A] connect $net
      [$stage findITerm Y] connect $out
      $stage setLocation {*}[[$driver getInst] getLocation]
      $stage setPlacementStatus PLACED
      lappend steps [list stage $net_name $group $stage $net]
    }
    if {![llength $steps]} break
    set next [register_offsets $names $means]
    foreach step $steps {
      lassign $step kind key group a b slack gate
      set keep [expr {[group_error $next $group] < [group_error $offsets $group]}]
      if {$keep && $kind eq "gate"} {
        set keep [expr {[sta::time_sta_ui [gate_enable_slack $gate]] >= min($slack, 0.0)}]
      }
      if {$keep} {
        if {$kind eq "gate"} { incr climbs } else { incr stages }
        continue
      }
      foreach name $group { if {[dict exists $offsets $name]} { dict set next $name [dict get $offsets $name] } }
      dict set done $key 1
      if {$kind eq "gate"} {
        $a disconnect
        $a connect $b
      } else {
        set out [[$a findITerm Y] getNet]
        foreach name $group {
          set pin [[$block findInst $name] findITerm CLK]
          $pin disconnect
          $pin connect $b
        }
        odb::dbInst_destroy $a
        odb::dbNet_destroy $out
      }
    }
    set offsets $next
  }
  set offsets [register_offsets $names]
  foreach {label figures} [list before $start after $offsets] {
    set values [lmap {name entry} $figures {lindex $entry 1}]
    set late [llength [lmap value $values {expr {$value > 50.0 ? 1 : [continue]}}]]
    set early [llength [lmap value $values {expr {$value < -50.0 ? 1 : [continue]}}]]
    set near [llength [lmap value $values {expr {abs($value) <= 30.0 ? 1 : [continue]}}]]
    puts [format "clock leaves %s: %d clk_core registers at ss, %d more than 50 ps after their mean, %d before, %d within 30 ps, %+.1f to %+.1f ps" \
      $label [llength $values] $late $early $near [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  puts "clock leaves: $climbs clock-gate climbs and $stages delay stages kept"
}
