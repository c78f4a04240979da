# routing again after an ECO on a routed database (flow/eco.tcl, flow/eco_hold.tcl). eco_snapshot
# records every net's pins and every cell's master and place; eco_legalize moves only new and
# resized cells; eco_reroute takes the wires off every touched net and routes them again.

# guides of every clock net, kept through a level's whole new route (eco_reroute, reroute_all): the
# eco-top route of route-top-3 routed the clock nets again from new guides, and their capacitance
# doubled (clknet_3_1_0_clk_core 12.8 to 27.4 fF)
proc save_clock_guides {block} {
  set saved [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      lappend guides [list [[$guide getLayer] getName] [expr {$via eq "NULL" ? "" : [$via getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    if {[llength $guides]} {
      dict set saved [$net getName] $guides
    }
  }
  return $saved
}

# a net whose pins the repair changed keeps its new guides
proc restore_clock_guides {block saved} {
  set tech [$block getTech]
  set restored 0
  dict for {name guides} $saved {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![dict exists $::eco_before $name]} continue
    if {[dict get [net_signatures_of $net] pins] ne [dict get $::eco_before $name]} continue
    $net clearGuides
    foreach guide $guides {
      lassign $guide layer via x1 y1 x2 y2 congested term jumper
      set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
      set created [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
      $created setIsConnectedToTerm $term
      $created setIsJumper $jumper
    }
    incr restored
  }
  puts "eco: $restored clock nets keep their guides"
}

proc net_signatures_of {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      {*}[$inst getLocation] [$inst getOrient]]
  }
  return [dict create pins [lsort $pins]]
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

proc eco_snapshot {block} {
  set ::eco_before [net_signatures $block]
  set ::eco_masters [dict create]
  set ::eco_places [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
    dict set ::eco_places [$inst getName] [$inst getLocation]
  }
}

# only new and resized cells move; the rest are locked while they are legalized
proc eco_legalize {block legalize_args} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco_masters $name]
        && [dict get $::eco_masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  legalize $block {*}$legalize_args
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# marked: nets at router markers; incremental: the global route was opened with -start_incremental;
# route_args: further options of the detailed router. Returns the number of markers that the
# detailed router leaves in drc_file.
# reroute_all: every signal net loses its wires and the whole layout is routed again from the
# guides, for a level where the router does not converge on its own wires.
proc eco_reroute {block marked incremental drc_file {route_args {}} {reroute_all 0}} {
  set moved [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_places $name] && [dict get $::eco_places $name] ne [$inst getLocation]} {
      dict set moved $name 1
    }
  }

  # touched nets and the nets at markers lose their wires and are routed again
  set after [net_signatures $block]
  set reroute $marked
  dict for {name pins} $after {
    if {![dict exists $::eco_before $name] || [dict get $::eco_before $name] ne $pins} {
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
    if {[dict exists $::eco_masters $name] && [dict get $::eco_masters $name] eq [[$inst getMaster] getName]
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

  if {$reroute_all} {
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend reroute [$net getName]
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
  if {$incremental} {
    global_route -end_incremental
  }
  # everything again: the level's global route from the start, with its layer adjustments
  if {$reroute_all} {
    set layers [dict create {*}$::tech(layers,$::design)]
    set_global_routing_layer_adjustment [dict get $layers signal_min]-[dict get $layers signal_max] 0.25
    foreach {layer adjustment} [expr {[info exists ::config(grt_adjustments)] ? $::config(grt_adjustments) : {}}] {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    pin_access
    global_route -congestion_report_file $::out_dir/8_eco_congestion.rpt -verbose
    if {[info exists ::eco_clock_guides]} {
      restore_clock_guides $block $::eco_clock_guides
    }
  }

  # The router can still stop with DRT-1231 on a pin of an untouched net whose old wires block its
  # last access point. Those nets lose their wires as well and the route is run again.
  set attempts 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_file -verbose 1 {*}$route_args} message]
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
  if {[file exists $drc_file]} {
    set channel [open $drc_file]
    set markers [regexp -all -line {^violation type} [read $channel]]
    close $channel
  }
  puts "eco: $markers router markers"
  return $markers
}
