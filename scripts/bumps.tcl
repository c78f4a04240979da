# SoC bump model for the top's IR drop: one bump a rail every 50 um in both directions, the
# rails' columns offset by 25 um, each bump snapped to the nearest point of that rail's M9 straps. Prints the
# [power] lines of signoff/goldeye_fgp.toml.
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

foreach {rail shift} {VDD 0.0 VSS 25.0} {
  set boxes [strap_boxes $block $rail]
  set points {}
  for {set y 25.0} {$y < [$die yMax] / $dbu} {set y [expr {$y + $pitch}]} {
    for {set x [expr {25.0 + $shift}]} {$x < [$die xMax] / $dbu} {set x [expr {$x + $pitch}]} {
      lassign [nearest_point $boxes [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]] px py
      lappend points [format {["M9", %.3f, %.3f]} [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
    }
  }
  puts "sources.$rail = \[[join $points {, }]\]"
  puts stderr "bumps: [llength $points] on $rail"
}
