# Scan chains must not end on a synchronizer's first stage (its output would then leave the block
# through scan_out). stitch.tcl keeps each stage pair together; a chain that still ends on a first
# stage "meta" has it swapped with its second stage "q" wherever that stands in the chains, which
# keeps every chain's length and inversions.

# cells that only pass a scan signal on
proc scan_repeater {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# the inputs on a net that lead, through repeaters only, to a scan input or a port
proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend loads $iterm
    } elseif {[scan_repeater $inst]} {
      set out [$inst findITerm Y]
      set next [$out getNet]
      if {$next eq "NULL"} continue
      set functional 0
      foreach load [$next getITerms] {
        if {[$load isInputSignal] && [[$load getMTerm] getName] ne "SI" && ![scan_repeater [$load getInst]]} {
          set functional 1
        }
      }
      if {!$functional && ([llength [scan_loads $next]] || [llength [$next getBTerms]])} {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# the flop that drives a port through repeaters
proc port_flop {port} {
  set net [$port getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    if {![scan_repeater $inst]} { return $inst }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc fix_chain_ends {block} {
  set swapped 0
  foreach port [$block getBTerms] {
    if {![string match {scan_out*} [$port getName]]} continue
    set meta [port_flop $port]
    if {$meta eq ""} { error "no flop drives [$port getName]" }
    set name [string map {\\ {}} [$meta getName]]
    if {![regexp {^(.*)/meta(\[[0-9]+\])?\$_DFF_P_$} $name -> path bit]} continue
    set q "NULL"
    foreach inst [$block getInsts] {
      if {[string map {\\ {}} [$inst getName]] eq "$path/q$bit\$_DFF_P_"} { set q $inst; break }
    }
    if {$q eq "NULL"} { error "[$port getName] ends on $name, whose second stage is missing" }
    set meta_in [[$meta findITerm SI] getNet]
    set q_in [[$q findITerm SI] getNet]
    set meta_out [[$meta findITerm QN] getNet]
    set q_out [[$q findITerm QN] getNet]
    if {$q_in eq $meta_out} { error "[$port getName] ends on $name, with its second stage ahead of it" }
    set meta_next [scan_loads $meta_out]
    set q_next [scan_loads $q_out]
    if {![llength $meta_next] || ![llength $q_next]} { error "cannot trace the chains at $name" }
    [$meta findITerm SI] disconnect
    [$q findITerm SI] disconnect
    [$meta findITerm SI] connect $q_in
    [$q findITerm SI] connect $meta_in
    foreach iterm $meta_next { $iterm disconnect; $iterm connect $q_out }
    foreach iterm $q_next { $iterm disconnect; $iterm connect $meta_out }
    puts "chain end: [$port getName] ended on $name; it now ends on its second stage"
    incr swapped
  }
  return $swapped
}
