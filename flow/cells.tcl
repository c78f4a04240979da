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
