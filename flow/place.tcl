source flow/views.tcl
source flow/cells.tcl
source flow/stitch.tcl

read_db $out_dir/3_pdn.odb
apply_dont_use
set block [ord::get_db_block]

# parasitics estimate and layers
source $tech(rc)
set layers [dict create {*}$tech(layers,$design)]
set_routing_layers -signal [dict get $layers signal_min]-[dict get $layers signal_max] \
  -clock [dict get $layers clock_min]-[dict get $layers clock_max]

# functional constraints with scan_en and scan_mode left free; a name that matches nothing stops the flow
set ::flow_scan_free 1
sta::redirect_string_begin
read_sdc constraints/$design.func.sdc
set sdc_log [sta::redirect_string_end]
puts $sdc_log
if {[regexp {STA-0366|STA-0367|STA-0368|STA-0369|not found} $sdc_log]} {
  error "constraints/$design.func.sdc names objects that do not exist"
}

# fences before the first placement (config(fences))
if {[info exists config(fences)]} {
  create_fences $block $config(fences)
}

# first placement for the chain order
place_globally $block -skip_io -density $config(density)
set scan_window [expr {[info exists config(scan_window)] ? $config(scan_window) : 0}]
stitch_scan_chains $block $config(scan_chains) $tech(buffer) $out_dir/scan_chains.txt $scan_window

# every endpoint constrained once the chains are in
sta::redirect_string_begin
check_setup -verbose
set setup_log [sta::redirect_string_end]
puts $setup_log
if {[regexp {unconstrained|missing set_|no clock|not clocked|unclocked|combinational loop|multiple clocks} $setup_log]} {
  error "timing set-up is not clean"
}

# pins from the first placement, then the timing-driven placement
source flow/pins_$design.tcl
set pinned {}
if {[info exists config(anchor_flops)]} {
  foreach inst [$block getInsts] {
    if {[lsearch -exact [lmap pattern $config(anchor_flops) {string match $pattern [$inst getName]}] 1] < 0} continue
    $inst setPlacementStatus LOCKED
    lappend pinned $inst
  }
  puts "place: [llength $pinned] registers held where the first placement put them"
}
if {[info exists config(pin_flops)]} {
  set moved [place_pin_flops $block $config(pin_flops)]
  foreach inst $moved { $inst setPlacementStatus LOCKED }
  puts "place: [llength $moved] cells next to their pins"
  lappend pinned {*}$moved
}
place_globally $block -timing_driven -routability_driven -density $config(density)
foreach inst $pinned { $inst setPlacementStatus PLACED }
if {[info exists config(gate_skip)]} {
  puts "place: [llength [place_clock_gates $block $config(gate_skip)]] clock gates moved to their registers"
}
write_db $out_dir/4_1_global.odb

# a buffer at every port. buffer_ports leaves out clocks, inouts and inputs under case analysis,
# so any other input whose net still reaches more than a lone buffer gets one by insert_buffer.
buffer_ports -inputs -outputs -buffer_cell $tech(buffer)
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$port getIoType] eq "OUTPUT"} continue
  if {[$port getName] in $clock_ports} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  if {![llength $loads]} continue
  # the buffer by odb: insert_buffer stopped with a segmentation fault in its naming on place-top-17,
  # on scan_mode, whose net the timing-driven placement had left with two repeaters
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tech(buffer)] port_buffer_$port_buffers]
  set buffered [odb::dbNet_create $block port_buffer_${port_buffers}_y]
  foreach term $loads {
    $term disconnect
    $term connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set box [$port getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - 2000)}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - 2000)}]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "place: $port_buffers ports buffered by insert_buffer"

# slew, capacitance and fanout repair; the fanout bound splits scan_en and the resets into trees
set_max_fanout $config(max_fanout) [current_design]
estimate_parasitics -placement
repair_design

# setup repair against the placement estimate, SLVT swaps within the cap included
repair_timing -setup -setup_margin 0 {*}$config(repair_args)
plain_clone_names [ord::get_db_block]
write_db $out_dir/4_2_repaired.odb

# legal placement, blocks too: inside the core, on the manufacturing grid and clear of each other
legalize $block {*}$config(legalize_args)
optimize_mirroring
check_placement -verbose
set grid [[$block getTech] getManufacturingGrid]
set core [$block getCoreArea]
set blocks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $blocks {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "[$inst getName] is off the manufacturing grid"
  }
  foreach other $blocks {
    set area [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$area xMax] && [$area xMin] < [$box xMax]
        && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}
plain_clone_names [ord::get_db_block]
write_db $out_dir/4_placed.odb
write_verilog $out_dir/4_placed.v

# report at the slow corner with derates and uncertainty from the constraints
estimate_parasitics -placement
report_cells $block $tech(slvt_cap_pct)
report_design_area
report_checks -path_delay max -corner ss -format full_clock_expanded -digits 1
report_worst_slack -max -digits 1
# the figure without report_tns, which once stopped the stage here reading a flag it was not given
puts [format "tns max %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
