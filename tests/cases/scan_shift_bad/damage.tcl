# chain 3 loses its first flop, because the second one now takes scan_in[3] from the port
set first_si [string first ".SI(scan_in\[3\])" $text]
if {$first_si < 0} { error "damage: no flop takes scan_in\[3\]" }
set start [string last ";" $text $first_si]
set end [string first ";" $text $first_si]
if {![regexp {\.QN\(([^()]+)\)} [string range $text $start $end] -> first_qn]} {
  error "damage: the first flop of chain 3 has no QN net"
}
set second_si [string first ".SI($first_qn)" $text]
if {$second_si < 0} { error "damage: nothing takes $first_qn on SI" }
set text [string replace $text $second_si [expr {$second_si + [string length ".SI($first_qn)"] - 1}] ".SI(scan_in\[3\])"]
