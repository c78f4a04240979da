# Cell functions come from the kit's Liberty. Yosys writes its flops as nonblocking assignments,
# so a flop behind a deeper clock branch never takes its neighbour's new value in a zero-delay
# simulation, which the kit's Verilog flops (user primitives) would allow.
proc liberty_models {out_dir} {
  global tech
  set commands ""
  foreach lib $tech(libs,tt) {
    append commands "read_liberty -ignore_miss_func $lib; "
  }
  append commands "write_verilog -noattr $out_dir/cells.v"
  set ::env(TMPDIR) /tmp
  if {[catch {exec yosys -q -p $commands >& $out_dir/cells.log}]} {
    error "cell models from Liberty failed, see $out_dir/cells.log"
  }
  return $out_dir/cells.v
}

# Liberty gives the clock gate no function, so its model and the primitives it uses are taken
# from the kit's Verilog at run time.
proc clock_gate_models {out_dir} {
  global tech
  set kit [glob -nocomplain $tech(platform)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v]
  if {[llength $kit] != 1} {
    error "no sequential cell models under $tech(platform)/verilog/stdcell"
  }
  set handle [open [lindex $kit 0]]
  set lines [split [read $handle] \n]
  close $handle

  set text "`timescale 1ns / 10ps\n"
  set inside ""
  set gates 0
  foreach line $lines {
    if {$inside eq "" && [regexp {^primitive\s} $line]} {
      set inside endprimitive
    } elseif {$inside eq "" && [regexp {^module ICG\w+_ASAP7_75t_R\s} $line]} {
      set inside endmodule
      incr gates
    }
    if {$inside ne ""} {
      append text "$line\n"
      if {[regexp "^$inside" $line]} {
        set inside ""
      }
    }
  }
  if {$gates == 0} {
    error "no clock gate model in [lindex $kit 0]"
  }
  set handle [open $out_dir/clock_gates.v w]
  puts -nonewline $handle $text
  close $handle
  return $out_dir/clock_gates.v
}

# tap, fill and decap cells have no function and no Liberty, so each gets an empty module
proc physical_stubs {out_dir cells netlists} {
  set handle [open $cells]
  set known {}
  foreach {match cell} [regexp -all -inline {module ([A-Za-z0-9_]+)\(} [read $handle]] {
    lappend known $cell
  }
  close $handle

  set stubs ""
  set stubbed {}
  foreach path $netlists {
    set handle [open $path]
    set text [read $handle]
    close $handle
    foreach {match cell} [regexp -all -inline -line {^\s*([A-Za-z0-9_]+)\s+\S+\s*\(\s*\);} $text] {
      if {$cell in $stubbed || $cell in $known} continue
      lappend stubbed $cell
      append stubs "module $cell;\nendmodule\n"
    }
  }
  set handle [open $out_dir/stubs.v w]
  puts -nonewline $handle $stubs
  close $handle
  return $out_dir/stubs.v
}
