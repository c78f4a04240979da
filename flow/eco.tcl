source flow/views.tcl
source flow/cells.tcl
source flow/stage.tcl

read_db $out_dir/7_route.odb
apply_dont_use
set block [ord::get_db_block]

set layers [dict create {*}$tech(layers,$design)]
set signal_min [dict get $layers signal_min]
set signal_max [dict get $layers signal_max]
set_routing_layers -signal $signal_min-$signal_max \
  -clock [dict get $layers clock_min]-[dict get $layers clock_max]

# routed timing from the route stage's extraction
source $tech(rc)
read_stage_constraints $design
foreach corner $corners {
  read_spef -corner $corner $out_dir/7_route.spef
}
set setup_margin 0
report_stage eco_before $setup_margin

# hold keeps 8 ps inside the slice: the 5 ps that the top relies on, and 3 ps for the difference
# between this extraction and sign-off's
set hold_margin 8
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ff] min]]
set repair_timing [expr {$setup < $setup_margin || $hold < $hold_margin}]

# A level whose control clock mixes corners when both are loaded reads hold here falsely, so its
# ECO repairs setup and router markers only, and hold is judged one corner at a time
# (flow/corner.tcl).
if {$config(hold_session)} {
  set repair_timing [expr {$setup < $setup_margin}]
}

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

if {!$repair_timing && ![llength $marked]} {
  puts "eco: nothing to repair"
  write_db $out_dir/8_eco.odb
  exit
}

# pins and places of every net, to find the nets that the repair touches
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}
set before [net_signatures $block]
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}

if {$repair_timing} {
  global_route -start_incremental
  if {!$config(hold_session)} {
    unset_dont_use [get_lib_cells $tech(hold_cells)]
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
    apply_dont_use
  }
  repair_timing -setup -setup_margin $setup_margin

  # only new and resized cells move; the rest are locked while they are legalized
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement {*}$config(legalize_args)
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
set moved [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} {
    dict set moved $name 1
  }
}

# touched nets and the nets at markers lose their wires and are routed again
set after [net_signatures $block]
set reroute $marked
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend reroute $name
  }
}

# so do the nets of every cell within a micron of a new or moved one. Their old wires can block
# the access points that the router needs on untouched pins, and it then stops with DRT-1231.
set dbu [[$block getTech] getDbUnitsPerMicron]
set reach [expr {$dbu}]
set bucket [expr {5 * $dbu}]
set grid [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend grid [list [expr {[$box xMin] / $bucket}] [expr {[$box yMin] / $bucket}]] $inst
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && ![dict exists $moved $name]} continue
  set box [$inst getBBox]
  set column [expr {[$box xMin] / $bucket}]
  set row [expr {[$box yMin] / $bucket}]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      set key [list [expr {$column + $dx}] [expr {$row + $dy}]]
      if {![dict exists $grid $key]} continue
      foreach other [dict get $grid $key] {
        set near [$other getBBox]
        if {[$near xMax] < [$box xMin] - $reach || [$near xMin] > [$box xMax] + $reach
            || [$near yMax] < [$box yMin] - $reach || [$near yMin] > [$box yMax] + $reach} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            lappend reroute [$net getName]
          }
        }
      }
    }
  }
}

set reroute [lsort -unique $reroute]
foreach name $reroute {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name in the database" }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [llength $reroute] nets to route again"
if {$repair_timing} {
  global_route -end_incremental
}

# The router can still stop with DRT-1231 on a pin of an untouched net whose old wires block its
# last access point. Those nets lose their wires as well and the route is run again.
set attempts 0
while 1 {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $out_dir/8_eco_drc.rpt -verbose 1} message]
  set route_log [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
  if {![llength $pins] || [incr attempts] > 3} {
    error $message
  }
  foreach {-> pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "no instance for pin $pin" }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL"} { error "pin $pin is on no net" }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: [$net getName] loses its wires for $pin"
  }
}

set markers 0
if {[file exists $out_dir/8_eco_drc.rpt]} {
  set channel [open $out_dir/8_eco_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $channel]]
  close $channel
}
puts "eco: $markers router markers"
if {$markers} {
  write_db $out_dir/8_eco_markers.odb
  error "the ECO route left $markers markers"
}
write_db $out_dir/8_eco.odb

# timing of the patched layout by a fresh extraction
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules
write_spef $out_dir/8_eco.spef
foreach corner $corners {
  read_spef -corner $corner $out_dir/8_eco.spef
}
report_stage eco $setup_margin
