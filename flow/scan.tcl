source flow/views.tcl
source flow/cells.tcl

read_verilog $out_dir/synth.v
link_design $design
apply_dont_use
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net in $design" }

# plain flops to their scan twins, SE on scan_en; SI is stitched after placement
set twins [dict create {*}$tech(scan_twins)]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} continue
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}

# inserted clock gates open in shift; the wrappers' own gates keep their tie
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tech(clock_gate)} continue
  if {![string match "*clock_gate_*" [$inst getName]]} continue
  set enable [$inst findITerm SE]
  set tie [$enable getNet]
  $enable disconnect
  $enable connect $scan_enable
  incr gates
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
  }
}

# flops left without a twin
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![string match SDFH* [$master getName]] && ![$master isBlock]
      && ![string match ICG* [$master getName]]} {
    puts "no scan twin: [$inst getName] ([$master getName])"
    incr plain
  }
}
puts "scan: $swapped flops swapped, $gates inserted clock gates on scan_en"
if {$plain} { error "$plain flops have no scan twin" }

report_cells $block $tech(slvt_cap_pct)

write_db $out_dir/1_scan.odb
write_verilog $out_dir/1_scan.v
