# Clock mends of the routed top, read on the route's extraction at SS and made in the first ECO
# session (flow/eco_session.tcl) before its repairs. Each reads the layout first; the changes are
# made after all three readings, so that none reads timing that another's change has left stale.
#   1. the watermark flops' clock leaves. The flops at the watermark pins (the first synchronizer
#      stage of each input bus and the output registers) share the block's 50 ps of clock spread.
#      A leaf of theirs that comes more than eco_clock(wm_spread) after the earliest of them moves
#      onto the net that feeds the latest leaf within that spread, and repeaters of the tree left
#      driving nothing are removed.
#   2. the clock pins' slew. A driver of the tree whose register clock pins read more than
#      eco_clock(slew) of slew moves to the middle of its loads, and its net is routed afresh.
#   3. the port registers' clock. A leaf of the register tree with a register on one of clk_core's
#      port paths more than eco_clock(port_early) before the clock's mean arrival gets one more
#      buffer of the tree after it, where no register of the leaf is later than eco_clock(port_late)
#      after the mean.
# Every cell added is from the technology's clock-buffer list.
array set eco_clock {
  wm_spread 30
  slew 55
  port_early 40
  port_late 10
}
# the data ports that the constraints time against clk_core's mean arrival
set eco_clock(port_inputs) {cdef_valid cdef_data* cdef_user* cdef_last fin_valid fin_data* fin_user* fin_last
  ctrl_clk_en up_ready fg_ready scan_in*}
set eco_clock(port_outputs) {cdef_ready fin_ready up_valid up_data* up_user* up_last fg_valid fg_data* fg_user*
  fg_last scan_out*}

proc eco_driver_of {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

# the registers that a port reaches, or that reach a port, through buffers and inverters only
proc port_registers {block pattern} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    set outward [expr {[$bterm getIoType] eq "OUTPUT"}]
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach term [$net getITerms] {
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {[$inst findITerm CLK] ne "NULL" && ![string match ICG* $master]} {
          if {[$term isOutputSignal] == $outward} { lappend found $inst }
        } elseif {[regexp {^(BUF|INV)} $master]} {
          if {[$term isOutputSignal] != $outward} continue
          foreach other [$inst getITerms] {
            if {$other eq $term || [$other getNet] eq "NULL" || [[$other getNet] isSpecial]} continue
            if {[$term isOutputSignal] != [$other isOutputSignal]} { lappend nets [$other getNet] }
          }
        }
      }
    }
  }
  return $found
}

# the watermark flops' leaves, each with its flops' mean, earliest and latest clock arrival at the
# session's corner, earliest leaf first
proc watermark_leaves {block} {
  # the arrivals are read from the timer's paths, which an update after a change would free
  sta::worst_slack_cmd max
  set flops {}
  foreach pattern {wm_core_gray* wm_final_gray* wm_up_gray*} {
    set each [port_registers $block $pattern]
    if {![llength $each]} { error "no register at the ports $pattern" }
    lappend flops {*}$each
  }
  set leaves [dict create]
  set seen [dict create]
  foreach inst $flops {
    if {[dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    set pin [get_pins [$inst getName]/CLK]
    set driver [eco_driver_of [[$inst findITerm CLK] getNet]]
    if {$driver eq ""} { error "the clock of watermark flop [$inst getName] has no driver" }
    set vertex [lindex [$pin vertices] 0]
    set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise 1] clk_core $::corners]]
    dict lappend leaves [[$driver getInst] getName] $arrival
  }
  if {[dict size $leaves] == 0} { error "no watermark flops found" }
  set means {}
  dict for {leaf times} $leaves {
    lappend means [list $leaf [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return [lsort -real -index 1 $means]
}

proc report_watermark_leaves {block label} {
  set all {}
  set means [watermark_leaves $block]
  foreach entry $means {
    lassign $entry leaf mean count early late
    lappend all $early $late
    puts [format "%s: leaf %s, %d flops, %.1f to %.1f ps" $label $leaf $count $early $late]
  }
  puts [format "%s: watermark flops' clock spread %.1f ps (%.1f to %.1f ps)" $label \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  return $means
}

# the late leaves move onto the input net of the latest leaf within the spread of the earliest,
# which moves them the least in time: a leaf also clocks registers after the watermark flops (the
# synchronizers' second stages), whose hold a larger advance would cost. Returns the nets that
# the moved leaves leave.
proc move_watermark_leaves {block means spread} {
  lassign [lindex $means 0] first first_mean
  set target $first
  foreach entry $means {
    lassign $entry leaf mean
    if {$mean - $first_mean <= $spread} { set target $leaf }
  }
  set feed [[[$block findInst $target] findITerm A] getNet]
  set emptied {}
  foreach entry [lrange $means 1 end] {
    lassign $entry leaf mean
    if {$mean - $first_mean <= $spread} continue
    set input [[$block findInst $leaf] findITerm A]
    if {[$input getNet] eq $feed} continue
    set old [$input getNet]
    $input disconnect
    $input connect $feed
    lappend emptied [$old getName]
    puts [format "clock mend: watermark leaf %s (%.1f ps after %s) moves from net %s to net %s, %s's" $leaf \
      [expr {$mean - $first_mean}] $first [$old getName] [$feed getName] $target]
  }
  return $emptied
}

# buffers of the tree that drive nothing, back up their chain from each emptied net
proc remove_empty_repeaters {block emptied} {
  set removed 0
  foreach name [lsort -unique $emptied] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      set driver [eco_driver_of $net]
      if {$driver eq ""} break
      set inst [$driver getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} break
      set above [[$inst findITerm A] getNet]
      puts "clock mend: [$inst getName] drives nothing and is removed"
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set net $above
    }
  }
  return $removed
}

# drivers of the tree (clock buffers) with a register clock pin over the slew limit
proc slow_clock_drivers {block limit} {
  global tech
  set drivers [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set term [$inst findITerm [get_property $pin lib_pin_name]]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    set driver [eco_driver_of [$term getNet]]
    if {$driver eq ""} continue
    set cell [$driver getInst]
    if {[[$cell getMaster] getName] ni [concat $tech(clock_buffers) $tech(clock_root)]} continue
    puts [format "clock mend: %s reads %.1f ps of slew, driven by %s" [get_full_name $pin] $slew [$cell getName]]
    dict set drivers [$cell getName] 1
  }
  return [dict keys $drivers]
}

# a driver moves to the middle of its loads' box; the legalizer then places it
proc center_driver {block name} {
  set cell [$block findInst $name]
  set net [[$cell findITerm Y] getNet]
  set xs {}
  set ys {}
  foreach term [$net getITerms] {
    if {[$term getInst] eq $cell} continue
    set box [[$term getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {![llength $xs]} return
  set box [$cell getBBox]
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 - ([$box xMax] - [$box xMin]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 - ([$box yMax] - [$box yMin]) / 2}]
  lassign [$cell getLocation] x0 y0
  set dbu [[$block getTech] getDbUnitsPerMicron]
  puts [format "clock mend: %s moves from (%.1f, %.1f) to (%.1f, %.1f) um, the middle of its %d loads" $name \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $xs]]
  $cell setLocation $x $y
  # a moved cell is legalized as a new one (flow/reroute.tcl, eco_legalize)
  dict unset ::eco_masters $name
}

# the clock arrivals of the register tree about clk_core's mean at the session's corner: a dict of
# mean, port (offset of each register on clk_core's port paths), earliest (each leaf's earliest
# port register) and latest (each leaf's latest register)
proc port_offsets {block} {
  global eco_clock
  lassign [::clock_arrival::measure clk_core] name pins means
  set mean [dict get $means $::corners]
  set registers [dict create]
  foreach path [find_timing_paths -from [get_ports $eco_clock(port_inputs)] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set cells [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {[llength $cells]} { dict set registers [get_full_name $cells] 1 }
  }
  foreach path [find_timing_paths -to [get_ports $eco_clock(port_outputs)] -path_delay max \
      -group_path_count 100000 -endpoint_path_count 1] {
    set cells [get_cells -quiet -of_objects [get_property $path startpoint]]
    if {[llength $cells]} { dict set registers [get_full_name $cells] 1 }
  }
  if {![dict size $registers]} { error "no register on clk_core's port paths" }
  set found [dict create mean [sta::time_sta_ui $mean] port {} earliest {} latest {}]
  dict for {pin corners} $pins {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set term [$inst findITerm [get_property $pin lib_pin_name]]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
    set driver [eco_driver_of [$term getNet]]
    if {$driver eq ""} continue
    set leaf [[$driver getInst] getName]
    set offset [sta::time_sta_ui [expr {[dict get $corners $::corners] - $mean}]]
    if {![dict exists $found latest $leaf] || $offset > [dict get $found latest $leaf]} {
      dict set found latest $leaf $offset
    }
    set register [get_full_name [$pin instance]]
    if {[dict exists $registers $register]} {
      dict set found port $register $offset
      if {![dict exists $found earliest $leaf] || $offset < [dict get $found earliest $leaf]} {
        dict set found earliest $leaf $offset
      }
    }
  }
  return $found
}

# leaves of the register tree whose port registers come early
proc early_port_leaves {block early late} {
  set offsets [port_offsets $block]
  puts [format "clock mend: clk_core's mean %.1f ps, %d port registers" [dict get $offsets mean] \
    [dict size [dict get $offsets port]]]
  set leaves {}
  dict for {leaf offset} [dict get $offsets earliest] {
    if {$offset >= -$early} continue
    set last [dict get $offsets latest $leaf]
    set master [[[$block findInst $leaf] getMaster] getName]
    if {$last > $late || $master ni $::tech(clock_buffers)} {
      puts [format "clock mend: leaf %s keeps its place: port register at %.1f ps, latest register at %+.1f ps, %s" \
        $leaf $offset $last $master]
      continue
    }
    puts [format "clock mend: leaf %s, port registers from %.1f ps, latest register %+.1f ps about the mean" $leaf $offset $last]
    lappend leaves $leaf
  }
  return $leaves
}

# the three figures after the mends, on the session's parasitics
proc report_clock_mends {block label} {
  report_watermark_leaves $block "$label"
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > 50} {
      puts [format "%s: %s reads %.1f ps of slew" $label [get_full_name $pin] $slew]
    }
  }
  set offsets [port_offsets $block]
  set values [dict values [dict get $offsets port]]
  set over [llength [lmap value $values {expr {abs($value) > 50 ? 1 : [continue]}}]]
  puts [format "%s: clk_core's %d port registers from %+.1f to %+.1f ps about its mean %.1f ps, %d more than 50 ps" \
    $label [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [dict get $offsets mean] $over]
}

# one more buffer of the tree after a leaf, beside it: the new buffer drives the leaf's registers
# and the leaf drives only the new buffer, so that the net above the leaf, which other leaves
# share, keeps its pins and its routing guides
proc delay_leaf {block leaf_name} {
  global tech
  set leaf [$block findInst $leaf_name]
  set output [$leaf findITerm Y]
  set below [$output getNet]
  set master [[ord::get_db] findMaster [lindex $tech(clock_buffers) 0]]
  set index 0
  while {[$block findInst port_delay_$index] ne "NULL" || [$block findNet port_delay_${index}_a] ne "NULL"} { incr index }
  set cell [odb::dbInst_create $block $master port_delay_$index]
  set net [odb::dbNet_create $block port_delay_${index}_a]
  $net setSigType CLOCK
  $cell setOrient [$leaf getOrient]
  $cell setLocation {*}[$leaf getLocation]
  $cell setPlacementStatus PLACED
  $output disconnect
  $output connect $net
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $below
  puts "clock mend: port_delay_$index after $leaf_name"
}

# the three mends; returns the number of changes
proc clock_mends {block} {
  global eco_clock
  if {$::corners ne "ss"} { error "the clock mends read SS alone, not $::corners" }
  set means [report_watermark_leaves $block "clock mend, before"]
  set slow [slow_clock_drivers $block $eco_clock(slew)]
  set early [early_port_leaves $block $eco_clock(port_early) $eco_clock(port_late)]

  # the tree's cells are held while the session repairs (flow/stage.tcl); they are released for
  # the mends and held again after them, the cells added with them
  hold_tree_cells $block 0
  set emptied [move_watermark_leaves $block $means $eco_clock(wm_spread)]
  set removed [remove_empty_repeaters $block $emptied]
  foreach name $slow {
    if {[$block findInst $name] ne "NULL"} { center_driver $block $name }
  }
  foreach leaf $early {
    delay_leaf $block $leaf
  }
  hold_tree_cells $block 1
  puts "clock mend: [llength $emptied] watermark leaves moved, $removed repeaters removed,\
    [llength $slow] drivers moved, [llength $early] leaves delayed"
  return [expr {[llength $emptied] + [llength $slow] + [llength $early]}]
}
