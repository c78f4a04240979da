#!/usr/bin/env tclsh

set out_dir [lindex $argv 0]
if {$out_dir eq "" || ![info exists env(FLOW_HOME)]} {
  puts stderr "usage: FLOW_HOME=... tclsh flow/tech/setup.tcl OUTPUT_DIR"
  exit 1
}
set platform [file normalize $env(FLOW_HOME)/platforms/asap7]
file mkdir $out_dir

proc fail {message} {
  puts stderr "tech: $message"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} { fail "missing kit file $path" }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# a setting of the platform's make file
proc platform_setting {name} {
  global config
  if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(.*)\$" $config -> value]} {
    fail "no $name in the platform"
  }
  return [string trim $value]
}

set config [read_text $platform/config.mk]
set vts {LVT RVT SLVT}
set vt_suffix [dict create LVT L RVT R SLVT SL]

# synthesis maps to LVT and RVT; timing repair may swap to SLVT within its cap
set synth_vts {LVT RVT}
set slvt_cap_pct 25

# the first flavour gives the flops, clock buffers, taps and ties
set primary [dict get $vt_suffix [lindex $vts 0]]

# physical views
set tech_lef [string map [list {$(PLATFORM_DIR)} $platform] [platform_setting TECH_LEF]]
set cell_lefs {}
foreach vt $vts {
  set template [string map [list {$(PLATFORM_DIR)} $platform] [platform_setting SC_LEF]]
  lappend cell_lefs [string map [list {$(PRIMARY_VT_TAG)} [dict get $vt_suffix $vt]] $template]
}
set macro_names {fakeram_256x128 fakeram_256x64}
set macro_lefs {}
set macro_libs {}
foreach macro $macro_names {
  lappend macro_lefs $platform/lef/$macro.lef
  lappend macro_libs $platform/lib/NLDM/$macro.lib
}
foreach path [list $tech_lef {*}$cell_lefs {*}$macro_lefs {*}$macro_libs $platform/setRC.tcl \
    $platform/openRoad/make_tracks.tcl] {
  if {![file readable $path]} { fail "missing kit file $path" }
}

# cell names in the kit
set cells {}
foreach lef $cell_lefs {
  foreach {match name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read_text $lef]] {
    lappend cells $name
  }
}

# liberty by corner, the files that the platform names
foreach corner {SS TT FF} {
  set names [lsort -unique [regexp -all -inline \
      "asap7sc7p5t_\\w+_PLACEHOLDERVT_${corner}_nldm_\\d+\\.lib(?:\\.gz)?" $config]]
  if {[llength $names] != 5} { fail "expected five $corner library families, found [llength $names]" }
  set libs {}
  foreach vt $vts {
    foreach name $names {
      set path $platform/lib/NLDM/[string map [list PLACEHOLDERVT $vt] $name]
      if {![file readable $path]} { fail "missing library $path" }
      lappend libs $path
    }
  }
  set liberty([string tolower $corner]) $libs
}

# the platform's dont-use patterns, and flops and latches with no scan twin of the same function
set dont_use {}
foreach {match words} [regexp -all -inline -line {^export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$} $config] {
  lappend dont_use {*}$words
}
if {![llength $dont_use]} { fail "no DONT_USE_CELLS in the platform" }
lappend dont_use DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx*_* DLLx*_*
foreach pattern $dont_use {
  if {![llength [lsearch -all -glob $cells $pattern]]} { fail "dont-use pattern $pattern matches no cell" }
}

proc kit_cells {names} {
  global cells primary
  set found {}
  foreach name $names {
    set cell ${name}_ASAP7_75t_$primary
    if {$cell ni $cells} { fail "cell $cell is not in the kit" }
    lappend found $cell
  }
  return $found
}

# scan twins by drive
set scan_twins {}
foreach vt $vts {
  set suffix [dict get $vt_suffix $vt]
  foreach drive {1 2 3} {
    set plain DFFHQNx${drive}_ASAP7_75t_$suffix
    set scan SDFHx${drive}_ASAP7_75t_$suffix
    if {$plain ni $cells || $scan ni $cells} { fail "no scan twin for $plain" }
    lappend scan_twins $plain $scan
  }
}

# cells for the tree, hold repair, buffers and ties
set clock_buffers [kit_cells BUFx12]
set clock_root [kit_cells BUFx24]
set input_driver [kit_cells BUFx4]
set clock_gate ICGx1_ASAP7_75t_R
if {$clock_gate ni $cells} { fail "no $clock_gate" }

# the delay cells carry the platform's *xp* bar; the hold stage releases exactly these
set hold_cells [kit_cells {HB1xp67 HB2xp67 HB3xp67 HB4xp67 BUFx2}]
set buffer [kit_cells BUFx2]
set tie_high [list [kit_cells TIEHIx1] H]
set tie_low [list [kit_cells TIELOx1] L]
set tap_cell [kit_cells TAPCELL]
set fill_cells {}
foreach vt $vts {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${name}_ASAP7_75t_[dict get $vt_suffix $vt]
  }
}

# routing layers per level, inside the platform's signal range
set kit_layers {}
foreach {match name} [regexp -all -inline {LAYER\s+(M\d+)\s+TYPE\s+ROUTING} [read_text $tech_lef]] {
  lappend kit_layers $name
}
proc layer_index {name} {
  global kit_layers
  set index [lsearch -exact $kit_layers $name]
  if {$index < 0} { fail "layer $name is not in the kit" }
  return $index
}
set lowest [layer_index [platform_setting MIN_ROUTING_LAYER]]
set highest [layer_index [platform_setting MAX_ROUTING_LAYER]]
set layers(fgp_slice) {signal_min M2 signal_max M6 clock_min M4 clock_max M6 pin M5 supply_max M6}
set layers(goldeye_fgp) {signal_min M2 signal_max M7 clock_min M4 clock_max M7 pin M4 supply_max M9}
foreach level {fgp_slice goldeye_fgp} {
  dict for {key layer} $layers($level) {
    set index [layer_index $layer]
    if {$key ne "supply_max" && ($index < $lowest || $index > $highest)} {
      fail "$level $key $layer lies outside the platform's routing layers"
    }
  }
}

set output [open $out_dir/asap7.tcl w]
puts $output "# generated by flow/tech/setup.tcl from $platform"
puts $output "set tech(platform) [list $platform]"
puts $output "set tech(site) asap7sc7p5t"
puts $output "set tech(vts) [list $vts]"
puts $output "set tech(synth_vts) [list $synth_vts]"
puts $output "set tech(slvt_cap_pct) $slvt_cap_pct"
puts $output "set tech(tech_lef) [list $tech_lef]"
puts $output "set tech(cell_lefs) [list $cell_lefs]"
puts $output "set tech(macros) [list $macro_names]"
puts $output "set tech(macro_lefs) [list $macro_lefs]"
puts $output "set tech(macro_libs) [list $macro_libs]"
foreach corner {ss tt ff} {
  puts $output "set tech(libs,$corner) [list $liberty($corner)]"
}
puts $output "set tech(dont_use) [list $dont_use]"
puts $output "set tech(scan_twins) [list $scan_twins]"
puts $output "set tech(clock_buffers) [list $clock_buffers]"
puts $output "set tech(clock_root) [list $clock_root]"
puts $output "set tech(input_driver) [list $input_driver]"
puts $output "set tech(clock_gate) [list $clock_gate]"
puts $output "set tech(hold_cells) [list $hold_cells]"
puts $output "set tech(buffer) [list $buffer]"
puts $output "set tech(tie_high) [list $tie_high]"
puts $output "set tech(tie_low) [list $tie_low]"
puts $output "set tech(tap_cell) [list $tap_cell]"
puts $output "set tech(fill_cells) [list $fill_cells]"
# layer RC for estimates: the table fitted to extraction on the routed slice (make rc-table)
puts $output "set tech(rc) flow/tech/rc_table.tcl"
puts $output "set tech(tracks) [list $platform/openRoad/make_tracks.tcl]"
puts $output "set tech(kit_layers) [list $kit_layers]"
foreach level {fgp_slice goldeye_fgp} {
  puts $output "set tech(layers,$level) [list $layers($level)]"
}
close $output

puts "tech: [llength $cells] cells, [llength $dont_use] dont-use patterns, [llength $liberty(ss)] libraries a corner"
puts "tech: wrote $out_dir/asap7.tcl"
