# SoC bump model for the top's IR drop: one bump a rail every 50 um in both directions, the
# rails' columns offset by 25 um, each a 16 um pad on that rail's M9 straps (integration notes,
# Power). Prints the [power] lines of signoff/goldeye_fgp.toml.
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/goldeye_fgp/final.odb"}]
if {![file readable $database]} {
  puts "bumps: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set pitch 50.0

proc strap_boxes {block net_name} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { error "no net $net_name" }
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] ne "M9"} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $boxes]} { error "net $net_name has no M9 straps" }
  return $boxes
}

proc nearest_point {boxes x y} {
  set best {}
  set best_distance inf
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set px [expr {min(max($x, $x0), $x1)}]
    set py [expr {min(max($y, $y0), $y1)}]
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$distance < $best_distance} {
      set best [list $px $py]
      set best_distance $distance
    }
  }
  return $best
}

# A bump's 16 um pad lands on every strap of its rail that passes under it: the supply enters at
# points 2 um apart along each such strap under the pad. A pad that meets no strap of its rail is
# joined at the strap's nearest point.
set pad 16.0
set lines {}
set step 2.0
foreach {rail shift} {VDD 0.0 VSS 25.0} {
  set boxes [strap_boxes $block $rail]
  set points {}
  set bumps 0
  for {set y 25.0} {$y < [$die yMax] / $dbu} {set y [expr {$y + $pitch}]} {
    for {set x [expr {25.0 + $shift}]} {$x < [$die xMax] / $dbu} {set x [expr {$x + $pitch}]} {
      incr bumps
      set x0 [expr {round(($x - $pad / 2) * $dbu)}]
      set x1 [expr {round(($x + $pad / 2) * $dbu)}]
      set y0 [expr {round(($y - $pad / 2) * $dbu)}]
      set y1 [expr {round(($y + $pad / 2) * $dbu)}]
      set landed 0
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set ix0 [expr {max($bx0, $x0)}]
        set ix1 [expr {min($bx1, $x1)}]
        set iy0 [expr {max($by0, $y0)}]
        set iy1 [expr {min($by1, $y1)}]
        if {$ix0 > $ix1 || $iy0 > $iy1} continue
        set landed 1
        # along the strap's long side, through the middle of its short side
        if {$bx1 - $bx0 >= $by1 - $by0} {
          set py [expr {($iy0 + $iy1) / 2}]
          for {set px $ix0} {$px <= $ix1} {incr px [expr {round($step * $dbu)}]} {
            lappend points [format {["M9", %.3f, %.3f]} [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
          }
        } else {
          set px [expr {($ix0 + $ix1) / 2}]
          for {set py $iy0} {$py <= $iy1} {incr py [expr {round($step * $dbu)}]} {
            lappend points [format {["M9", %.3f, %.3f]} [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
          }
        }
      }
      if {!$landed} {
        lassign [nearest_point $boxes [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] px py
        lappend points [format {["M9", %.3f, %.3f]} [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
      }
    }
  }
  lappend lines "sources.$rail = \[[join $points {, }]\]"
  puts "bumps: $bumps on $rail, [llength $points] source points"
}
# the lines are long, so they go to a file of their own (OUT) when one is named
if {[info exists ::env(OUT)]} {
  set channel [open $::env(OUT) w]
  puts $channel [join $lines "\n"]
  close $channel
} else {
  puts [join $lines "\n"]
}
