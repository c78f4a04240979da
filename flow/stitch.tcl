# scan chains stitched by cell location: chain j runs from scan_in[j] to scan_out[j] through one
# vertical strip of the block, up its west half and down its east half, so both ends lie at the south;
# the list file gives each chain's ports, length and inversions (every SDFH QN inverts)
#
# With a window of n flops, each run of n flops along a chain is ordered by the number of clock gates
# ahead of each flop, most first, and within a class by the gate that clocks the flop, gates in the
# order in which their first flop comes along the strip, keeping the location order within a gate.
# The tree clocks gated registers later than free ones, so inside a window the chain steps from a
# later to an earlier clock, which needs no hold delay. Branches of different gates of one class
# lie up to 200 ps apart at SS (cts-top-8, where their scan inputs took most of 14,102 hold
# buffers while flops of a class stood in location order, gates interleaved); grouped by gate, a
# window steps between them once for each gate, not once for each change along the strip.
proc stitch_scan_chains {block chains buffer list_file {window 0}} {
  set dbu [[$block getTech] getDbUnitsPerMicron]

  # scan flops; a synchronizer's second stage always follows its first. The database escapes a
  # bus bit's brackets (meta\[3\]), so the stages are paired by their names without the escapes;
  # before that, the bused synchronizers' stages went apart and a chain could end on a first stage.
  set names {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set names [string map {\\ {}} [$inst getName]] $inst
    }
  }
  set items {}
  dict for {name inst} $names {
    if {[regexp {^(.*)/q(\[[0-9]+\])?\$_DFF_P_$} $name -> path bit]
        && [dict exists $names "$path/meta$bit\$_DFF_P_"]} continue
    set members [list $inst]
    if {[regexp {^(.*)/meta(\[[0-9]+\])?\$_DFF_P_$} $name -> path bit]
        && [dict exists $names "$path/q$bit\$_DFF_P_"]} {
      lappend members [dict get $names "$path/q$bit\$_DFF_P_"]
    }
    lassign [$inst getLocation] x y
    lassign [clock_gate_of $inst] depth gate
    lappend items [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $members $depth $gate]
  }
  set total [dict size $names]
  if {$total < $chains} { error "only $total scan flops for $chains chains" }

  # equal strips by flop count
  set items [lsort -real -index 0 $items]
  set strips {}
  set strip {}
  set count 0
  set target [expr {double($total) / $chains}]
  foreach item $items {
    lappend strip $item
    incr count [llength [lindex $item 2]]
    if {$count >= $target * ([llength $strips] + 1) && [llength $strips] < $chains - 1} {
      lappend strips $strip
      set strip {}
    }
  }
  lappend strips $strip

  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lindex $strips $chain]
    set half [expr {[llength $strip] / 2}]
    set order [concat [lsort -real -index 1 [lrange $strip 0 [expr {$half - 1}]]] \
      [lsort -real -decreasing -index 1 [lrange $strip $half end]]]
    if {$window > 0} {
      set windows {}
      for {set start 0} {$start < [llength $order]} {incr start $window} {
        set run [lrange $order $start [expr {$start + $window - 1}]]
        set rank {}
        set keyed {}
        foreach item $run {
          set gate [lindex $item 4]
          if {![dict exists $rank $gate]} { dict set rank $gate [dict size $rank] }
          lappend keyed [list [lindex $item 3] [dict get $rank $gate] $item]
        }
        # lsort is stable: location order within a gate, gates in order of first appearance
        set keyed [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $keyed]]
        lappend windows {*}[lmap entry $keyed {lindex $entry 2}]
      }
      set order $windows
    }
    set insts {}
    foreach item $order {
      lappend insts {*}[lindex $item 2]
    }

    # scan_in[j] to the first flop
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL"} { error "no port scan_in\[$chain\]" }
    set previous [$input getNet]
    foreach inst $insts {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    # the last flop drives scan_out[j] through a buffer, in place of the RTL's tie
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} { error "no port scan_out\[$chain\]" }
    set port_net [$port getNet]
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm disconnect
      }
    }
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $buffer] "scan_out_buffer_$chain"]
    [$cell findITerm A] connect $previous
    [$cell findITerm Y] connect $port_net
    lassign [[lindex $insts end] getLocation] x y
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend lengths [llength $insts]
  }

  # ties left without a load
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loaded 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"
          && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set loaded 1
      }
    }
    if {!$loaded} {
      odb::dbInst_destroy $inst
    }
  }

  set channel [open $list_file w]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set length [lindex $lengths $chain]
    puts $channel "$chain scan_in\[$chain\] scan_out\[$chain\] $length $length"
  }
  close $channel

  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  puts "scan: $chains chains, $total flops, lengths $lengths"
  if {$longest > 1.1 * $shortest} { error "scan chains differ by more than 10% ($shortest to $longest)" }
  return $lengths
}

# clock gates between a flop's clock pin and the clock port, through buffers and inverters
proc clock_gate_depth {inst} {
  return [lindex [clock_gate_of $inst] 0]
}

# that count, and the name of the gate nearest the flop (empty for a free flop)
proc clock_gate_of {inst} {
  set depth 0
  set nearest {}
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {!$depth} { set nearest [$driver getName] }
      incr depth
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return [list $depth $nearest]
}
