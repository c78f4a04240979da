# The slice's abstract covers each layer that it uses with one obstruction over the whole outline.
# The strip along the south edge holds only the pins (flow/floorplan_slice.tcl), so the abstract
# opens it: each obstruction starts at the strip's top. A file in which no obstruction was cut
# stops the stage.
proc open_pin_strip {lef_file} {
  global config
  set strip_top [expr {max(1.08, $config(pin_strip)) - $config(pin_strip_reach)}]
  set channel [open $lef_file]
  set lines [split [read $channel] "\n"]
  close $channel
  set in_obs 0
  set cut 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x1 y1 x2 y2 tail]} {
      if {$y1 < $strip_top} {
        if {$y2 <= $strip_top} {
          incr cut
          continue
        }
        set line "$head$x1 [format %.3f $strip_top] $x2 $y2$tail"
        incr cut
      }
    } elseif {$in_obs && [regexp {^\s*(RECT|POLYGON)} $line]} {
      error "abstract: unparsed obstruction line: $line"
    }
    lappend out $line
  }
  if {$cut == 0} {
    error "abstract: no obstruction in $lef_file reaches into the pin strip"
  }
  set channel [open $lef_file w]
  puts -nonewline $channel [join $out "\n"]
  close $channel
  puts [format "abstract: %d obstructions start at y = %.3f um, above the pin strip" $cut $strip_top]
}
