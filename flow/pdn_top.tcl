source flow/views.tcl

read_db $out_dir/2_floorplan.odb
apply_dont_use

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 and M6 meshes where the top has its own cells; the slices' obstructions and the
# keep-out's cut them. M7 runs over the slices onto their M6 pins, and M8 and M9 mesh the die
# from the SoC's bumps on M9.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.4 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.4 -pitch 25.0 -offset 5.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 cuts 80 nm apart keep the deck's 45 nm spacing, and V8 cuts 114 nm apart its width rule
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# the SRAMs' M4 rails meet the M5 columns that cross them
define_pdn_grid -name sram -macro -cells {fakeram_256x128 fakeram_256x64} -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}

# the slices' M6 supply pins meet the M7 straps
define_pdn_grid -name slice -macro -cells fgp_slice -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.08

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $out_dir/3_pdn.odb
