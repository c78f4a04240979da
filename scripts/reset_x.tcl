proc fail {message} {
  puts "reset x: $message"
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

set level [setting LEVEL ""]
switch -- $level {
  fgp_slice { set bench reset_x_slice_tb }
  goldeye_fgp { set bench reset_x_top_tb }
  default { fail "set LEVEL to fgp_slice or goldeye_fgp" }
}
set source [setting SOURCE rtl]
set out_dir [setting OUT_DIR build/$level/reset_x/$source]
file mkdir $out_dir

if {![file readable build/tech/asap7.tcl]} {
  fail "no technology set-up build/tech/asap7.tcl (make tech)"
}
source build/tech/asap7.tcl
source scripts/scan_shift_models.tcl
if {[catch {clock_gate_models $out_dir} models]} {
  fail $models
}

switch -- $source {
  rtl {
    set design [setting DESIGN_FILE designs/$level.json]
    if {![file readable $design]} { fail "no design file $design" }
    if {![regexp {"files":\s*\[([^\]]*)\]} [read_text $design] -> listed]} {
      fail "$design lists no files"
    }
    set sources [regexp -all -inline {[^\s",]+} $listed]
  }
  netlist {
    set netlist [setting NETLIST build/$level/synth.v]
    if {![file readable $netlist]} { fail "no netlist $netlist" }
    set sources [list $netlist]

    # the top holds the slice as a block, so the slice's own netlist goes with it
    if {$level eq "goldeye_fgp"} {
      set slice_netlist [setting SLICE_NETLIST build/fgp_slice/synth.v]
      if {![file readable $slice_netlist]} { fail "no slice netlist $slice_netlist" }
      lappend sources $slice_netlist
    }

    if {[catch {
      set cells [liberty_models $out_dir]
      list $cells [physical_stubs $out_dir $cells $sources]
    } more]} {
      fail $more
    }
    lappend models {*}$more
  }
  default {
    fail "set SOURCE to rtl or netlist"
  }
}
foreach path $sources {
  if {![file readable $path]} { fail "cannot read $path" }
}

# a test may damage a copy of a source first
if {[info exists ::env(DAMAGE)]} {
  source $::env(DAMAGE)
}

# Icarus cannot index every packed array that the RTL uses, so the RTL is elaborated by the
# synthesis front end and simulated as written by proc, without optimisation. Its registers and
# memories keep no initial value, and every if becomes a multiplexer that passes an unknown select.
if {$source eq "rtl"} {
  set commands "read_liberty -lib [lsearch -inline -glob $tech(libs,tt) *SEQ_RVT*]; "
  append commands "read_verilog -sv -lib tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv; "
  append commands "read_slang $sources --top $level; hierarchy -top $level; proc; bwmuxmap; "
  append commands "write_verilog -noattr $out_dir/$level.v"
  set ::env(TMPDIR) /tmp
  if {[catch {exec yosys -m slang -q -l $out_dir/elaborate.log -p $commands >& /dev/null}]} {
    foreach line [lrange [lsearch -all -inline -regexp [split [read_text $out_dir/elaborate.log] \n] {error}] 0 9] {
      puts $line
    }
    fail "the rtl of $level does not elaborate, see $out_dir/elaborate.log"
  }
  set sources [list $out_dir/$level.v]
}

# The SRAMs are the bench's plain-write models, which start unknown like the registers.
set compile [list iverilog -g2012 -o $out_dir/reset_x.vvp -s $bench scripts/$bench.sv {*}$sources {*}$models \
  tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv]
if {[catch {exec {*}$compile >& $out_dir/compile.log}]} {
  puts [join [lrange [lsearch -all -inline -regexp [split [read_text $out_dir/compile.log] \n] {error}] 0 9] \n]
  fail "the $source of $level does not compile, see $out_dir/compile.log"
}

puts "reset x: $level $source, four-state, registers and memories start unknown"
catch {exec vvp -n $out_dir/reset_x.vvp >& $out_dir/sim.log}
set log [read_text $out_dir/sim.log]
foreach line [split $log \n] {
  if {[regexp {^(FAIL|reset x)} $line]} { puts $line }
}
if {![regexp -line {^reset x: pass} $log]} {
  exit 1
}
