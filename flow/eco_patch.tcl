source flow/views.tcl
source flow/cells.tcl
source flow/stage.tcl
source flow/reroute.tcl

# The top's ECO on its routed database, in one session at SS, routed incrementally: only the nets
# that the patch touches, and those of the cells beside a new or moved cell, lose their wires
# (flow/reroute.tcl). Two repairs:
#   1. the watermark flops' clock leaves. The flops at the watermark pins (the first synchronizer
#      stage of each input bus and the output registers) share the block's 50 ps of clock spread.
#      A leaf of theirs that the route's extraction clocks more than 30 ps after
#      the earliest of them moves onto the net that feeds the earliest. On route-top-13 two leaves
#      hung at the end of five repeaters of the clock wire repair that climb the west column from
#      y = 90 um, and clocked 14 flops about 95 ps after the earliest.
#   2. the slew and capacitance limits, by repair_design with the clock tree held, read on the
#      route's extraction; it runs first, so that every net it reads still has its extraction.
# Repeaters left driving nothing by the leaves' move are removed.
if {$corners ne "ss"} { error "the patch runs at ss alone, not $corners" }
read_db $out_dir/7_route.odb
apply_dont_use
set block [ord::get_db_block]
plain_clone_names $block
eco_snapshot $block

set layers [dict create {*}$tech(layers,$design)]
set_routing_layers -signal [dict get $layers signal_min]-[dict get $layers signal_max] \
  -clock [dict get $layers clock_min]-[dict get $layers clock_max]
source $tech(rc)
read_spef $out_dir/7_route.spef
read_stage_constraints $design
report_stage patch_before 0
report_check_types -max_slew -max_capacitance -violators

proc driver_of {net} {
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

# the watermark flops and their clock leaves, with each leaf's mean arrival at them
proc watermark_leaves {block} {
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
    set driver [driver_of [[$inst findITerm CLK] getNet]]
    if {$driver eq ""} { error "the clock of watermark flop [$inst getName] has no driver" }
    set vertex [lindex [$pin vertices] 0]
    set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise 1] clk_core ss]]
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
  puts [format "%s: watermark flops' clock spread %.1f ps (%.1f to %.1f ps at SS)" $label \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  return $means
}

set wm_leaf_spread 30
set means [report_watermark_leaves $block "patch before"]

global_route -start_incremental
hold_tree_cells $block 1
repair_design {*}$config(repair_design_args)
hold_tree_cells $block 0
lassign [lindex $means 0] first first_mean
set feed [[[$block findInst $first] findITerm A] getNet]
set moved 0
set emptied {}
foreach entry [lrange $means 1 end] {
  lassign $entry leaf mean
  if {$mean - $first_mean <= $wm_leaf_spread} continue
  set input [[$block findInst $leaf] findITerm A]
  if {[$input getNet] eq $feed} continue
  set old [$input getNet]
  $input disconnect
  $input connect $feed
  lappend emptied [$old getName]
  puts [format "patch: leaf %s (%.1f ps after %s) moves from net %s to net %s" $leaf \
    [expr {$mean - $first_mean}] $first [$old getName] [$feed getName]]
  incr moved
}

# the repeaters that fed only the moved leaves, back up their chain
set removed 0
foreach name [lsort -unique $emptied] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq ""} break
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} break
    set above [[$inst findITerm A] getNet]
    puts "patch: [$inst getName] drives nothing and is removed"
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $above
  }
}
puts "patch: $moved watermark leaves moved, $removed repeaters removed"

check_tree_cells $block
eco_legalize $block $config(legalize_args)

set route_args {}
if {[info exists config(droute_end_iter)]} {
  lappend route_args -droute_end_iter $config(droute_end_iter)
}
set markers [eco_reroute $block {} 1 $out_dir/8_eco_drc.rpt $route_args 0]
if {$markers} {
  write_db $out_dir/8_eco_markers.odb
  error "the patch's route left $markers markers"
}
plain_clone_names $block
write_db $out_dir/8_eco.odb

define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
write_spef $out_dir/8_eco.spef
read_spef $out_dir/8_eco.spef
report_stage patch 0
report_check_types -max_slew -max_capacitance -violators
report_watermark_leaves $block "patch"
report_cells $block $tech(slvt_cap_pct)
