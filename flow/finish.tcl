source flow/views.tcl
source flow/cells.tcl

read_db $out_dir/8_eco.odb
apply_dont_use
set block [ord::get_db_block]

# final checks: legal placement, every net routed, antennas, a grid that reaches every supply pin
check_placement -verbose
set open_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    puts "unrouted: [$net getName]"
    incr open_nets
  }
}
if {$open_nets} { error "$open_nets nets have no wiring" }
if {[check_antennas -report_file $out_dir/final_antennas.rpt]} { error "antenna violations in the final layout" }
foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_cells $block $tech(slvt_cap_pct)
report_design_area

# Verilog keeps nets and instances in one name space: a net named as an instance (the tree's added
# buffers of flow/cts_top.tcl were built so before their nets took the suffix) takes the suffix _y
foreach inst [$block getInsts] {
  set net [$block findNet [$inst getName]]
  if {$net eq "NULL"} continue
  if {[$block findNet [$inst getName]_y] ne "NULL"} { error "cannot rename net [$inst getName]" }
  $net rename [$inst getName]_y
  puts "finish: net [$inst getName] renamed [$inst getName]_y"
}

# hand-off views; the netlist is written ahead of the fillers, which have no timing view
write_verilog $out_dir/final.v

# fill every gap in the rows. Decap cells carry M1 beyond their rails and would meet routed wires,
# so only the plain fillers go in after routing.
set fillers [lsearch -all -inline $tech(fill_cells) FILLER*]
filler_placement $fillers
global_connect
write_db $out_dir/final.odb
write_def $out_dir/final.def

# stream with KLayout from the platform's technology file and library layouts; the SRAM models
# have no layout and stay empty cells
set gds_files [lmap flavour {L R SL} {file join $tech(platform) gds asap7sc7p5t_28_${flavour}_220121a.gds}]
set lef_files [concat [list $tech(tech_lef)] $tech(cell_lefs) $tech(macro_lefs)]
if {$design eq "goldeye_fgp"} {
  lappend gds_files $slice_dir/final.gds
  lappend lef_files $slice_dir/fgp_slice.lef
}
exec klayout -zz -r flow/stream.py -rd design=$design -rd def_file=$out_dir/final.def \
  -rd out=$out_dir/final.gds -rd tech=$tech(platform)/KLayout/asap7.lyt \
  -rd lefs=[join $lef_files] \
  -rd gds=[join $gds_files] -rd allow_empty=fakeram.* >@ stdout 2>@ stderr

# layout picture, signal routing over the cells, supply hidden
save_image -width 1200 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $out_dir/$design.png
