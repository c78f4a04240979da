# standard-cell counts of the block by threshold flavour and by unit;
# fails when SLVT is over its cap
proc report_cells {block cap_pct} {
  set total 0
  set flavours [dict create L 0 R 0 SL 0]
  set units [dict create]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} continue
    if {![regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} continue
    incr total
    dict incr flavours $flavour
    set unit [lindex [split [$inst getName] /] 0]
    if {$unit eq [$inst getName]} { set unit "(own logic)" }
    dict incr units $unit
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set area [expr {$area / double($dbu * $dbu)}]
  puts [format "cells %d  area %.1f um2  LVT %d  RVT %d  SLVT %d" $total $area \
    [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL]]
  foreach unit [lsort [dict keys $units]] {
    puts [format "  %-24s %7d" $unit [dict get $units $unit]]
  }
  set share [expr {$total ? 100.0 * [dict get $flavours SL] / $total : 0.0}]
  puts [format "SLVT share %.1f%% (cap %d%%)" $share $cap_pct]
  if {$share > $cap_pct} {
    error "SLVT share [format %.1f $share]% is over the cap of $cap_pct%"
  }
  return $total
}

# Each flop that a port of the given patterns meets directly or through buffers and inverters is
# moved, with those cells, next to its pin one row pair inside the core; returns the cells moved.
# A port tied to a constant is left alone.
proc place_pin_flops {block patterns} {
  set core [$block getCoreArea]
  set inset [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
  set moved {}
  foreach port [$block getBTerms] {
    if {[lsearch -exact [lmap pattern $patterns {string match $pattern [$port getName]}] 1] < 0} continue
    set output [expr {[$port getIoType] eq "OUTPUT"}]
    set cells {}
    set flops 0
    set tied 0
    set nets [list [$port getNet]]
    while {[llength $nets]} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL"} continue
        foreach term [$net getITerms] {
          if {$output ? ![$term isOutputSignal] : ![$term isInputSignal]} continue
          set inst [$term getInst]
          if {[$inst findITerm CLK] ne "NULL"} {
            lappend cells $inst
            incr flops
          } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            lappend cells $inst
            lappend next [[$inst findITerm [expr {$output ? "A" : "Y"}]] getNet]
          } elseif {[regexp {^TIE} [[$inst getMaster] getName]]} {
            set tied 1
          }
        }
      }
      set nets $next
    }
    if {!$flops && $tied} continue
    if {!$flops} { error "no flop meets port [$port getName]" }
    set box [$port getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max([$box yMin], [$core yMin] + $inset), [$core yMax] - $inset)}]
    foreach inst $cells {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend moved $inst
    }
  }
  return $moved
}

# Clock gates go to the centre of the pins they clock. The placer weighs a gate's wide output net
# lightly and leaves the gate beside its enable logic, up to 200 um from its registers, so that the
# gated branch starts far from them and its registers come a long branch after the gate's own clock
# pin. Gates that clock a macro and those matching a skip pattern stay; returns the gates moved.
proc place_clock_gates {block skip} {
  set moved {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    if {[lsearch -exact [lmap pattern $skip {string match $pattern $name}] 1] >= 0} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    set macro 0
    foreach term [$net getITerms] {
      if {[$term getInst] eq $inst} continue
      if {[[[$term getInst] getMaster] isBlock]} { set macro 1 }
      set box [$term getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {$macro || ![llength $xs]} continue
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [[$inst getMaster] getWidth] / 2}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [[$inst getMaster] getHeight] / 2}]
    $inst setLocation $x $y
    lappend moved $inst
  }
  return $moved
}

# Placement fences (config(fences), a list of {name patterns {x0 y0 x1 y1}} in um): each holds the
# cells whose names match one of its patterns, and no other cell. Made before global placement.
proc create_fences {block fences} {
  set dbu [[$block getTech] getDbUnitsPerMicron]
  foreach fence $fences {
    lassign $fence name patterns box
    set region [odb::dbRegion_create $block $name]
    if {$region eq "NULL"} { error "fence $name exists already" }
    $region setRegionType EXCLUSIVE
    lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set count 0
    set area 0.0
    foreach inst [$block getInsts] {
      set name_of_inst [$inst getName]
      if {[lsearch -exact [lmap pattern $patterns {string match $pattern $name_of_inst}] 1] >= 0} {
        $group addInst $inst
        incr count
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      }
    }
    if {!$count} { error "fence $name: no instance matches $patterns" }
    set size [expr {($x1 - $x0) * ($y1 - $y0) / double($dbu * $dbu)}]
    puts [format "fence %s: %d cells, %.1f um2 in %.1f um2 (%.0f%%)" $name $count $area $size \
      [expr {100.0 * $area / $size}]]
  }
}

# Clock and repair buffers join no group when they are made. Before each legalization those that
# stand inside a fence join its group, so that the legalizer keeps them there and every other cell
# out; a cell outside stays outside.
proc fence_join {block} {
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] != 1} continue
    set group [lindex $groups 0]
    set boxes [$region getBoundaries]
    set joined 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
      set bbox [$inst getBBox]
      set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
      set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
      foreach box $boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
          break
        }
      }
    }
    puts "fence [$region getName]: $joined new cells joined, [llength [$group getInsts]] in all"
  }
}

# Global placement with fences. The placer takes every placement blockage as taken inside each
# fence, wherever the blockage lies (the keep-out's 1,210 um2 gave a 44 by 27 um fence a negative
# target density, GPL-0307). Where a level has fences, its blockages leave the database for the
# placement and come back after it; the rows are already cut where a blockage stands, and the
# placer keeps cells off sites without a row.
proc place_globally {block args} {
  if {![llength [$block getRegions]]} {
    global_placement {*}$args
    return
  }
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {[$blockage getInstance] ne "NULL" || [$blockage isSoft]} { error "place_globally keeps only hard blockages of no instance" }
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
  set failed [catch {global_placement {*}$args} message options]
  foreach box $boxes {
    odb::dbBlockage_create $block {*}$box
  }
  if {$failed} { return -options $options $message }
}

# legalization with the fences' new cells joined first
proc legalize {block args} {
  fence_join $block
  detailed_placement {*}$args
}

# repair_timing names a cloned gate and its output net after the original with an unescaped "/"
# (clone_1_u_regs/clock_gate_7, clonenet_1_u_regs/_1798_). In the hierarchical database no
# module instance of that name exists, so read_spef does not find those nets (STA-1650) and
# they are timed with no wire at all. Give such objects a plain name, "/" replaced by "_",
# before a database is written; returns how many were renamed.
proc plain_clone_names {block} {
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "clone*/*" $name]} {
      $inst rename [string map {/ _} $name]
      incr count
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[string match "clone*/*" $name]} {
      $net rename [string map {/ _} $name]
      incr count
    }
  }
  if {$count} { puts "plain_clone_names: $count cloned cells and nets renamed" }
  return $count
}
