proc fail {message} {
  puts "scan shift: $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_text {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# one line a chain: index, scan-in port, scan-out port, flops, inversions
proc read_chains {path counts} {
  if {![file readable $path]} {
    fail "no chain list $path (the flow writes it when it stitches the chains)"
  }
  set rows {}
  set number 0
  foreach line [split [read_text $path] \n] {
    incr number
    if {[string trim $line] eq ""} continue
    if {![regexp {^\s*(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s+(\d+)\s*$} $line -> index in out length inversions]} {
      fail "$path:$number is not 'index scan_in\[i\] scan_out\[i\] length inversions': $line"
    }
    if {[dict exists $rows $index]} {
      fail "$path:$number lists chain $index again"
    }
    if {$length == 0} {
      fail "$path:$number gives chain $index no flops"
    }
    dict set rows $index [list $in $out $length $inversions]
  }
  if {[dict size $rows] ni $counts} {
    fail "$path lists [dict size $rows] chains, not [join $counts { or }]"
  }
  return $rows
}

set level [setting LEVEL ""]
switch -- $level {
  fgp_slice {
    set width 8
    set own_chains 8
  }
  goldeye_fgp {
    set width 36
    set own_chains 4
  }
  default {
    fail "set LEVEL to fgp_slice or goldeye_fgp"
  }
}
set stage [setting STAGE final]
set netlist [setting NETLIST build/$level/$stage.v]
set chain_list [setting CHAINS build/$level/scan_chains.txt]
set out_dir [setting OUT_DIR build/$level/scan_shift]
file mkdir $out_dir

if {![file readable build/tech/asap7.tcl]} {
  fail "no technology set-up build/tech/asap7.tcl (make tech)"
}
source build/tech/asap7.tcl

if {![file readable $netlist]} {
  fail "no netlist $netlist"
}
set chains [read_chains $chain_list [lsort -unique [list $own_chains $width]]]
set netlists [list $netlist]

# The slices' chains reach the top's ports [4+8k+j] directly. A chain that the top's list gives
# itself (with inverters on the way, say) takes its entry there.
if {$level eq "goldeye_fgp"} {
  set slice_netlist [setting SLICE_NETLIST build/fgp_slice/$stage.v]
  set slice_chain_list [setting SLICE_CHAINS build/fgp_slice/scan_chains.txt]
  if {![file readable $slice_netlist]} { fail "no slice netlist $slice_netlist" }
  lappend netlists $slice_netlist
  set slice_chains [read_chains $slice_chain_list {8}]
  for {set slice 0} {$slice < 4} {incr slice} {
    dict for {index row} $slice_chains {
      lassign $row in out length inversions
      set top_index [expr {4 + 8 * $slice + $index}]
      if {![dict exists $chains $top_index]} {
        dict set chains $top_index [list [expr {4 + 8 * $slice + $in}] [expr {4 + 8 * $slice + $out}] $length $inversions]
      }
    }
  }
}

# every port bit carries exactly one chain
set used_in {}
set used_out {}
dict for {index row} $chains {
  lassign $row in out length inversions
  if {$in >= $width || $out >= $width} { fail "chain $index names a port bit beyond scan_in\[[expr {$width - 1}]\]" }
  if {$in in $used_in || $out in $used_out} { fail "chain $index shares a scan port with another chain" }
  lappend used_in $in
  lappend used_out $out
}
if {[llength $used_in] != $width} {
  fail "[llength $used_in] chains found for $width scan ports"
}

set table {}
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] in out length inversions
  append table "$in $out $length [expr {$inversions % 2}]\n"
}
write_text $out_dir/chains.txt $table

# a test may damage a copy of the level's netlist first
if {[info exists ::env(DAMAGE)]} {
  set text [read_text $netlist]
  source $::env(DAMAGE)
  write_text $out_dir/damaged.v $text
  lset netlists 0 $out_dir/damaged.v
}

# cell models
source scripts/scan_shift_models.tcl
if {[catch {
  set cells [liberty_models $out_dir]
  list $cells [clock_gate_models $out_dir] [physical_stubs $out_dir $cells $netlists]
} models]} {
  fail $models
}

set compile [list iverilog -g2012 -o $out_dir/scan_shift.vvp -s scan_shift_tb \
  -DDUT=$level -DSCAN_WIDTH=$width -DCHAIN_TABLE=\"$out_dir/chains.txt\" \
  scripts/scan_shift_tb.sv {*}$netlists {*}$models \
  tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv]
if {[catch {exec {*}$compile >& $out_dir/compile.log}]} {
  puts [join [lrange [lsearch -all -inline -regexp [split [read_text $out_dir/compile.log] \n] {error}] 0 9] \n]
  fail "the netlist does not compile, see $out_dir/compile.log"
}

puts "scan shift: $level from [join $netlists { and }], $width chains, shift mode, cells from the kit"
catch {exec vvp -n $out_dir/scan_shift.vvp >& $out_dir/sim.log}
set log [read_text $out_dir/sim.log]
foreach line [split $log \n] {
  if {[regexp {^(pass|FAIL|scan shift)} $line]} { puts $line }
}
if {![regexp -line "^scan shift: $width chains pass$" $log]} {
  exit 1
}
