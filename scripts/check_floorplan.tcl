set level $::env(LEVEL)
set database $::env(DATABASE)

# Stage of the database: floorplan (after the power grid, cells unplaced and chains unstitched) or
# placed. Items that the stage cannot show are listed as not judged, never passed.
set stage placed
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
if {$stage ni {floorplan placed}} {
  puts "floorplan check: unknown stage $stage (floorplan or placed)"
  exit 1
}
set setup [file join $::env(TECH_DIR) asap7.tcl]
if {![file readable $setup]} {
  puts "floorplan check: no technology set-up $setup (make tech)"
  exit 1
}
source $setup
source flow/$level.cfg

if {![file readable $database]} {
  puts "floorplan check: cannot read $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set tech_db [$block getTech]
set dbu [$tech_db getDbUnitsPerMicron]

# a test may damage the design in memory first
if {[info exists ::env(DAMAGE)]} {
  source $::env(DAMAGE)
}

set failures 0
proc judge {ok message} {
  global failures
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}
set unjudged 0
proc skip {message} {
  global unjudged
  puts "skip  $message"
  incr unjudged
}
proc has_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} { return 1 }
  }
  return 0
}
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# routing layers: the flow's settings against the specification's limit
set limits [open signoff/$level.limits.toml]
set limit_text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(M\d+)"} $limit_text -> top_layer
set layers [dict create {*}$tech(layers,$level)]
judge [expr {[dict get $layers signal_max] eq $top_layer && [dict get $layers clock_max] eq $top_layer}] \
  "flow routes signals and clocks up to [dict get $layers signal_max], limit $top_layer"
set top_level [[$tech_db findLayer $top_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_pins }
    }
  }
}
judge [expr {$high_pins == 0}] "no signal pin above $top_layer ($high_pins found)"
regexp {top_supply_layer\s*=\s*"(M\d+)"} $limit_text -> top_supply_layer
set supply_level [[$tech_db findLayer $top_supply_layer] getRoutingLevel]
set high_supply 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $supply_level} { incr high_supply }
    }
  }
}
judge [expr {$high_supply == 0}] "no supply shape above $top_supply_layer ($high_supply found)"

# pins on their edges
proc pin_edge {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  return inside
}
if {$level eq "fgp_slice"} {
  set sides {* bottom}
} else {
  set sides {cdef_* left fin_* left up_* left fg_* right axil_* top irq top wm_* top
    clk_core bottom rst_* bottom ctrl_clk_en bottom scan_* bottom}
}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      if {[pin_edge $bterm] ne $side} { lappend misplaced "$name ([pin_edge $bterm], wants $side)" }
      break
    }
  }
}
judge [expr {![llength $misplaced]}] "pins on their edges [lrange $misplaced 0 4]"

# blocks: SRAMs face their logic, slices R0
set srams {}
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  if {[$master getName] eq "fgp_slice"} {
    lappend slices $inst
  } else {
    lappend srams $inst
  }
  judge [expr {[$inst getPlacementStatus] in {FIRM LOCKED FIXED}}] "[$inst getName] is fixed in place"
}
if {$level eq "fgp_slice"} {
  judge [expr {[llength $srams] == 4}] "four template SRAMs ([llength $srams])"
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach inst $srams {
    set box [$inst getBBox]
    if {[$box xMin] < $middle} {
      judge [expr {[$inst getOrient] eq "MY" && [$box xMin] == [$core xMin]}] \
        "[$inst getName] against the west edge, mirrored, pins east ([$inst getOrient])"
    } else {
      judge [expr {[$inst getOrient] eq "R0" && [$box xMax] == [$core xMax]}] \
        "[$inst getName] against the east edge, pins west ([$inst getOrient])"
    }
  }
} else {
  judge [expr {[llength $slices] == 4 && [llength $srams] == 6}] "four slices and six SRAMs"
  set slices [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slices]
  set previous ""
  foreach inst $slices {
    set box [$inst getBBox]
    judge [expr {[$inst getOrient] eq "R0"}] "[$inst getName] R0 ([$inst getOrient])"
    if {$previous ne ""} {
      set channel [um [expr {[$box xMin] - [$previous xMax]}]]
      judge [expr {$channel >= 0.0 && $channel <= 12.0 && [$box yMin] == [$previous yMin]}] \
        [format "channel west of %s %.3f um, 0 to 12, slices in one row" [$inst getName] $channel]
    }
    set previous $box
  }
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach inst $srams {
    set box [$inst getBBox]
    set partner ""
    foreach other $srams {
      if {$other ne $inst && [[$other getBBox] yMin] == [$box yMin]} { set partner $other }
    }
    set west [expr {$partner ne "" && [$box xMin] < [[$partner getBBox] xMin]}]
    judge [expr {$partner ne "" && [$inst getOrient] eq ($west ? "MY" : "R0")}] \
      "[$inst getName] faces its pair ([$inst getOrient])"
  }
  set ratio [expr {double([$die dx]) / [$die dy]}]
  judge [expr {$ratio >= 1.45 && $ratio <= 1.8}] [format "outline %.1f x %.1f um, %.2f:1" [um [$die dx]] [um [$die dy]] $ratio]
}

# keep-out: off centre in the south half, no rows, cells, M1 to M7 wires or supply, clock pin clear.
# The keep-out is the blockage under an M1 obstruction; the others keep cells clear of it.
if {$level eq "goldeye_fgp"} {
  set keepouts {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if {[[$shape getTechLayer] getName] eq "M1" && [$shape xMin] <= [$box xMin] && [$shape xMax] >= [$box xMax]
          && [$shape yMin] <= [$box yMin] && [$shape yMax] >= [$box yMax]} {
        lappend keepouts $blockage
        break
      }
    }
  }
  judge [expr {[llength $keepouts] == 1}] "one keep-out ([llength $keepouts])"
  foreach keepout $keepouts {
    set box [$keepout getBBox]
    judge [expr {abs([um [$box getDX]] - 40.0) < 0.5 && abs([um [$box getDY]] - 30.0) < 0.5}] \
      [format "keep-out %.1f x %.1f um" [um [$box getDX]] [um [$box getDY]]]
    set centre [expr {([$die xMin] + [$die xMax]) / 2}]
    judge [expr {[$box yMax] <= ([$die yMin] + [$die yMax]) / 2 && ([$box xMin] > $centre || [$box xMax] < $centre)}] \
      "keep-out in the south half, off centre"
    set rows {}
    foreach row [$block getRows] {
      set area [$row getBBox]
      if {[$area xMax] > [$box xMin] && [$area xMin] < [$box xMax] && [$area yMax] > [$box yMin] && [$area yMin] < [$box yMax]} {
        lappend rows [$row getName]
      }
    }
    judge [expr {![llength $rows]}] "no row in the keep-out [lrange $rows 0 4]"
    set inside {}
    foreach inst [$block getInsts] {
      if {![$inst isPlaced]} continue
      set cell [$inst getBBox]
      if {[$cell xMax] > [$box xMin] && [$cell xMin] < [$box xMax] && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]} {
        lappend inside [$inst getName]
      }
    }
    if {$stage eq "placed"} {
      judge [expr {![llength $inside]}] "no cell in the keep-out [lrange $inside 0 4]"
    } else {
      judge [expr {![llength $inside]}] "no block or tap in the keep-out [lrange $inside 0 4]"
    }
    set covered {}
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if {[$shape xMin] <= [$box xMin] && [$shape xMax] >= [$box xMax] && [$shape yMin] <= [$box yMin] && [$shape yMax] >= [$box yMax]} {
        lappend covered [[$shape getTechLayer] getName]
      }
    }
    set missing {}
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
      if {$layer ni $covered} { lappend missing $layer }
    }
    judge [expr {![llength $missing]}] "routing obstructed over the keep-out on M1 to M7 (missing $missing)"
    set supply 0
    foreach net [$block getNets] {
      if {![$net isSpecial]} continue
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia]} continue
          if {[[$shape getTechLayer] getRoutingLevel] > 7} continue
          if {[$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax] && [$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax]} {
            incr supply
          }
        }
      }
    }
    judge [expr {$supply == 0}] "no M1 to M7 supply in the keep-out ($supply shapes)"
    set clock [[$block findBTerm clk_core] getBBox]
    judge [expr {[$clock xMax] < [$box xMin] || [$clock xMin] > [$box xMax]}] "clock entry clear of the keep-out"
  }
  if {$stage ne "placed"} {
    skip "no standard cell in the keep-out: the logic is placed later"
  }
}

# utilization: cells, taps and macros over the core
set area 0.0
set slvt 0
set cells 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER}} continue
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {![$inst isPlaced]} { incr unplaced }
  if {[$master isBlock] || $type eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
if {$stage eq "placed"} {
  judge [expr {$unplaced == 0}] "every cell placed ($unplaced not)"
  if {$level eq "fgp_slice"} {
    judge [expr {$utilization <= 56.0}] [format "utilization %.1f%%, at most 56 before the tree and routing" $utilization]
  } else {
    puts [format "info  utilization %.1f%%" $utilization]
  }
  set share [expr {$cells ? 100.0 * $slvt / $cells : 0}]
  judge [expr {$share <= $tech(slvt_cap_pct)}] [format "SLVT %.1f%% of %d cells, at most %d%%" $share $cells $tech(slvt_cap_pct)]
} else {
  skip "utilization: port buffers and repair are added at placement"
  skip "SLVT share: repair swaps threshold voltages at placement"
}

# scan chains: their number and ports, then, once stitched, each from scan_in[j] to scan_out[j]
set chains [dict get {fgp_slice 8 goldeye_fgp 4} $level]
judge [expr {$config(scan_chains) == $chains}] "flow stitches $config(scan_chains) chains, target $chains"
set missing {}
for {set chain 0} {$chain < $config(scan_chains)} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    if {[$block findBTerm $port] eq "NULL"} { lappend missing $port }
  }
}
judge [expr {![llength $missing]}] "ports of $config(scan_chains) chains (missing $missing)"

# a chain's next flop, through the buffers that repair put on it
proc follow_chain {net port} {
  set flops {}
  set ends 0
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    if {[has_port $net $port]} { set ends 1 }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
        }
      }
    }
  }
  if {[llength $flops] != 1} { return [list "" $ends] }
  return [list [lindex $flops 0] $ends]
}
if {$stage eq "placed"} {
  set in_chain {}
  set lengths {}
  for {set chain 0} {$chain < $config(scan_chains)} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    set output [$block findBTerm "scan_out\[$chain\]"]
    if {$input eq "NULL" || $output eq "NULL"} continue
    set net [$input getNet]
    set length 0
    set ends 0
    while {$net ne "NULL"} {
      lassign [follow_chain $net "scan_out\[$chain\]"] flop ends
      if {$flop eq "" || [dict exists $in_chain [$flop getName]]} break
      dict set in_chain [$flop getName] $chain
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    judge [expr {$length > 0 && $ends}] "chain $chain reaches scan_out\[$chain\] through $length flops"
    lappend lengths $length
  }
  set flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
  }
  judge [expr {[dict size $in_chain] == $flops}] "every scan flop on a chain ([dict size $in_chain] of $flops)"
  if {[llength $lengths]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    judge [expr {$shortest > 0 && $longest <= 1.1 * $shortest}] "chains balanced within 10% ($shortest to $longest)"
  }
} else {
  foreach item {"chains from scan_in to scan_out" "every scan flop on a chain" "chains balanced within 10%"} {
    skip "$item: the chains are stitched at placement"
  }
}

puts "floorplan check: $failures failed, $unjudged not judged at the $stage stage"
exit [expr {$failures ? 1 : 0}]
