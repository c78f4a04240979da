# Power map of the routed top from sign-off's per-instance power, in 20 um bins. A hardened slice's
# power is spread evenly over its outline. Prints the hottest bins of the south half, and where
# the keep-out would stand next to the hottest bin that lies in top-level area.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set database [setting DATABASE build/goldeye_fgp/final.odb]
set power_file [setting POWER build/signoff/goldeye_fgp/power/instances.tsv]
set out_file [setting OUT build/goldeye_fgp/power_map.csv]
foreach file [list $database $power_file] {
  if {![file readable $file]} {
    puts "power map: no $file"
    exit 1
  }
}
read_db $database
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set die [$block getDieArea]
set bin 20.0
set columns [expr {int(ceil([$die dx] / $dbu / $bin))}]
set rows [expr {int(ceil([$die dy] / $dbu / $bin))}]

# instance power in watts
set channel [open $power_file]
gets $channel header
if {[lrange [split $header "\t"] 0 0] ne "instance" || [lindex [split $header "\t"] end] ne "total_w"} {
  puts "power map: unexpected header in $power_file: $header"
  exit 1
}
set power [dict create]
set lines 0
while {[gets $channel line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields end]]} {
    puts "power map: unparsed line in $power_file: $line"
    exit 1
  }
  dict set power [lindex $fields 0] [lindex $fields end]
  incr lines
}
close $channel

# the specification's SRAM power at 1 GHz, which sign-off adds to the models' own
set macro_power {fakeram_256x128 6.0e-3 fakeram_256x64 3.5e-3}

# binned by instance centre, blocks spread over their bins
array set bins {}
set placed 0.0
set missing 0
foreach inst [$block getInsts] {
  # the database escapes the slashes of flattened names, the report does not
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $power $name]} {
    if {![string match "*FILLER*" $name] && ![string match "TAP*" $name]} { incr missing }
    continue
  }
  set watts [dict get $power $name]
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set watts [expr {$watts + [dict get $macro_power $master]}]
  }
  set box [$inst getBBox]
  set x0 [expr {int([$box xMin] / $dbu / $bin)}]
  set x1 [expr {int(([$box xMax] - 1) / $dbu / $bin)}]
  set y0 [expr {int([$box yMin] / $dbu / $bin)}]
  set y1 [expr {int(([$box yMax] - 1) / $dbu / $bin)}]
  if {[[$inst getMaster] isBlock]} {
    set share [expr {$watts / (($x1 - $x0 + 1) * ($y1 - $y0 + 1))}]
  } else {
    set x0 [set x1 [expr {int(([$box xMin] + [$box xMax]) / 2 / $dbu / $bin)}]]
    set y0 [set y1 [expr {int(([$box yMin] + [$box yMax]) / 2 / $dbu / $bin)}]]
    set share $watts
  }
  for {set x $x0} {$x <= $x1} {incr x} {
    for {set y $y0} {$y <= $y1} {incr y} {
      set key $x,$y
      set bins($key) [expr {([info exists bins($key)] ? $bins($key) : 0.0) + $share}]
    }
  }
  set placed [expr {$placed + $watts}]
  dict unset power $name
}
if {[dict size $power]} {
  puts "power map: [dict size $power] instances of the power report are not in the database, for example [lindex [dict keys $power] 0]"
  exit 1
}
if {$missing} {
  puts "info: $missing cells of the database have no power in the report"
}

set channel [open $out_file w]
puts $channel "x_um,y_um,power_mw"
for {set y 0} {$y < $rows} {incr y} {
  for {set x 0} {$x < $columns} {incr x} {
    set value [expr {[info exists bins($x,$y)] ? $bins($x,$y) : 0.0}]
    puts $channel [format "%.0f,%.0f,%.4f" [expr {$x * $bin}] [expr {$y * $bin}] [expr {$value * 1e3}]]
  }
}
close $channel
puts [format "power map: %d instances, %.1f mW, %d x %d bins of %.0f um, written to %s" \
  $lines [expr {$placed * 1e3}] $columns $rows $bin $out_file]

# top-level area: bins in the south half that no block covers
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "BLOCK"} continue
  lappend blocked [$inst getBBox]
}
proc top_level {x y} {
  global blocked bin dbu
  set x0 [expr {round($x * $bin * $dbu)}]
  set y0 [expr {round($y * $bin * $dbu)}]
  set x1 [expr {round(($x + 1) * $bin * $dbu)}]
  set y1 [expr {round(($y + 1) * $bin * $dbu)}]
  foreach box $blocked {
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { return 0 }
  }
  return 1
}
set south {}
for {set y 0} {$y < $rows / 2} {incr y} {
  for {set x 0} {$x < $columns} {incr x} {
    set value [expr {[info exists bins($x,$y)] ? $bins($x,$y) : 0.0}]
    lappend south [list $x $y $value [top_level $x $y]]
  }
}
set south [lsort -real -decreasing -index 2 $south]
foreach entry [lrange $south 0 9] {
  lassign $entry x y value free
  puts [format "south bin %5.0f %5.0f um: %.3f mW%s" [expr {$x * $bin}] [expr {$y * $bin}] [expr {$value * 1e3}] \
    [expr {$free ? "" : " (under a block)"}]]
}
foreach entry $south {
  lassign $entry x y value free
  if {$free} {
    puts [format "hottest top-level bin in the south half: %.0f to %.0f um by %.0f to %.0f um, %.3f mW" \
      [expr {$x * $bin}] [expr {($x + 1) * $bin}] [expr {$y * $bin}] [expr {($y + 1) * $bin}] [expr {$value * 1e3}]]
    break
  }
}
