set level $::env(LEVEL)
set database $::env(DATABASE)
set spef [file rootname $database].spef
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
}
set ::env(DESIGN) $level
if {![info exists ::env(OUT_DIR)]} {
  set ::env(OUT_DIR) [file dirname $database]
}
source flow/views.tcl
source flow/stage.tcl
source flow/tech/rc_layers.tcl
set_thread_count 2

set table $tech(rc)
if {[info exists ::env(TABLE)]} {
  set table $::env(TABLE)
}
foreach file [list $database $spef $table] {
  if {![file readable $file]} {
    puts "rc check: cannot read $file"
    exit 1
  }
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

read_db $database
set block [ord::get_db_block]
source $table
read_stage_constraints $level
puts "info  $level: $database, $spef, table $table"

# extracted R and C by layer, each resistor on the layer of its own shape
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $tech(platform)/rcx_patterns.rules -max_res 0 -no_merge_via_res
measure_layers $block sums
proc sum {key} {
  global sums
  if {[info exists sums($key)]} {
    return $sums($key)
  }
  return 0.0
}
foreach kind {signal clock} {
  if {[sum $kind,nets] == 0} {
    puts "rc check: no routed $kind net in $database"
    exit 1
  }
  set attributed 0.0
  foreach key [array names sums $kind,*,c] {
    if {![string match *,total,c $key]} {
      set attributed [expr {$attributed + $sums($key)}]
    }
  }
  judge [expr {abs($attributed - [sum $kind,total,c]) <= 0.001 * [sum $kind,total,c]}] \
    [format "%s capacitance attributed to layers: %.1f of %.1f fF" $kind $attributed [sum $kind,total,c]]
}

# the table on each layer's routed length against what extraction put on that layer. Layers
# with less than 1% of the signal wire are shown but not judged.
set tolerance 0.05
set min_share 0.01
set scene [sta::find_scene ss]
set signal_length 0.0
foreach layer $tech(kit_layers) {
  set signal_length [expr {$signal_length + [sum signal,$layer,length]}]
}
proc compare {name estimate extracted unit judged} {
  global tolerance
  set error [expr {$extracted > 0.0 ? $estimate / $extracted - 1.0 : 1.0}]
  set message [format "%-16s estimate %10.1f  extraction %10.1f %-3s  %+6.1f%%" $name $estimate \
    $extracted $unit [expr {100.0 * $error}]]
  if {$judged} {
    judge [expr {abs($error) <= $tolerance}] $message
  } else {
    puts "info  $message"
  }
}
foreach layer $tech(kit_layers) {
  set length [sum signal,$layer,length]
  if {$length == 0.0} continue
  set tech_layer [[$block getTech] findLayer $layer]
  set resistance [expr {[est::layer_resistance $tech_layer $scene] * 1e-6}]
  set capacitance [expr {[est::layer_capacitance $tech_layer $scene] * 1e9}]
  set judged [expr {$length >= $min_share * $signal_length}]
  puts [format "info  %-3s %9.1f um of signal wire (%.1f%%)" $layer $length \
    [expr {100.0 * $length / $signal_length}]]
  compare "$layer R" [expr {$resistance * $length}] [sum signal,$layer,r] ohm $judged
  compare "$layer C" [expr {$capacitance * $length}] [sum signal,$layer,c] fF $judged
}

# placement estimates per um of routed wire, vias included, signal and clock nets apart
foreach kind {signal clock} {
  set length 0.0
  foreach layer $tech(kit_layers) {
    set length [expr {$length + [sum $kind,$layer,length]}]
  }
  if {$kind eq "signal"} {
    set wire_resistance [expr {[est::wire_signal_resistance $scene] * 1e-6}]
    set wire_capacitance [expr {[est::wire_signal_capacitance $scene] * 1e9}]
  } else {
    set wire_resistance [expr {[est::wire_clk_resistance $scene] * 1e-6}]
    set wire_capacitance [expr {[est::wire_clk_capacitance $scene] * 1e9}]
  }
  compare "$kind wire R" [expr {$wire_resistance * $length}] [sum $kind,total,r] ohm 1
  compare "$kind wire C" [expr {$wire_capacitance * $length}] [sum $kind,total,c] fF 1
}

# vias against the table's own values
set channel [open $table]
set table_vias [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $channel]]
close $channel
foreach {-> cut resistance} $table_vias {
  set count 0
  set extracted 0.0
  foreach kind {signal clock} {
    incr count [expr {int([sum $kind,$cut,count])}]
    set extracted [expr {$extracted + [sum $kind,$cut,r]}]
  }
  if {$count == 0} continue
  compare "$cut R" [expr {1000.0 * $resistance * $count}] $extracted ohm 1
}

# slack of the worst core endpoints: the global-route estimate that the database keeps, against
# the routed extraction. Both read the same netlist, so only the parasitics differ.
set guided 0
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  incr routed
  if {[llength [$net getGuides]]} {
    incr guided
  }
}
if {$guided < 0.9 * $routed} {
  puts "rc check: only $guided of $routed routed nets keep their global route in $database"
  exit 1
}
proc core_slacks {} {
  set slacks [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 \
      -endpoint_path_count 1 -scenes ss] {
    if {[get_name [$path_end target_clk]] ne "clk_core"} continue
    set pin [get_full_name [$path_end pin]]
    set slack [sta::time_sta_ui [$path_end slack]]
    if {![dict exists $slacks $pin] || $slack < [dict get $slacks $pin]} {
      dict set slacks $pin $slack
    }
  }
  return $slacks
}
proc wire_capacitances {block} {
  set scene [sta::find_scene ss]
  set capacitances [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} continue
    dict set capacitances [$net getName] [list [string tolower [$net getSigType]] \
      [expr {1e15 * [$sta_net wire_capacitance $scene max]}]]
  }
  return $capacitances
}
estimate_parasitics -global_routing
set estimated [core_slacks]
set estimated_capacitances [wire_capacitances $block]
foreach corner $corners {
  read_spef -corner $corner $spef
}
set extracted [core_slacks]
set extracted_capacitances [wire_capacitances $block]

# wire capacitance as timing sees it, and the part of the difference that comes per net on short nets
set totals [dict create signal {0.0 0.0} clock {0.0 0.0}]
set short_nets 0
set short_excess 0.0
dict for {name entry} $extracted_capacitances {
  lassign $entry kind capacitance
  set estimate [lindex [dict get $estimated_capacitances $name] 1]
  lassign [dict get $totals $kind] estimate_sum extracted_sum
  dict set totals $kind [list [expr {$estimate_sum + $estimate}] [expr {$extracted_sum + $capacitance}]]
  if {$kind eq "signal" && $capacitance < 0.5} {
    incr short_nets
    set short_excess [expr {$short_excess + $estimate - $capacitance}]
  }
}
dict for {kind pair} $totals {
  puts [format "info  %s wire capacitance in timing: global-route estimate %.1f fF, extraction %.1f fF" \
    $kind {*}$pair]
}
if {$short_nets} {
  puts [format "info  %d signal nets under 0.5 fF: global-route estimate %+.3f fF a net" $short_nets \
    [expr {$short_excess / $short_nets}]]
}

set endpoint_count 200
set slack_tolerance 20.0
set worst [lrange [lsort -real -stride 2 -index 1 $extracted] 0 [expr {2 * $endpoint_count - 1}]]
if {[llength $worst] < 2 * $endpoint_count} {
  puts "rc check: fewer than $endpoint_count core endpoints in $database"
  exit 1
}
set differences {}
set over 0
set largest 0.0
set total 0.0
foreach {pin slack} $worst {
  if {![dict exists $estimated $pin]} {
    puts "rc check: $pin has no estimated slack"
    exit 1
  }
  set difference [expr {[dict get $estimated $pin] - $slack}]
  lappend differences [list $pin [dict get $estimated $pin] $slack $difference [expr {abs($difference)}]]
  set total [expr {$total + $difference}]
  if {abs($difference) > abs($largest)} {
    set largest $difference
  }
  if {abs($difference) > $slack_tolerance} {
    incr over
  }
}
puts [format "info  worst core slack: estimate %.1f ps, extraction %.1f ps" \
  [lindex [lsort -real [dict values $estimated]] 0] [lindex $worst 1]]
foreach entry [lrange [lsort -real -decreasing -index 4 $differences] 0 4] {
  puts [format "info  %-50s estimate %7.1f  extraction %7.1f  %+6.1f ps" {*}[lrange $entry 0 3]]
}
judge [expr {$over == 0}] [format "worst %d core endpoints: %d beyond %.0f ps, largest %+.1f ps, mean %+.1f ps" \
  $endpoint_count $over $slack_tolerance $largest [expr {$total / $endpoint_count}]]

puts "rc check: $failures failed"
exit [expr {$failures ? 1 : 0}]
