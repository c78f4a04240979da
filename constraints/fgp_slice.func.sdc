# times in ps, capacitance in fF

# core clock
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# scan held off in functional mode; the flow leaves both free so that shift paths get hold repair
if {![info exists ::flow_scan_free]} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# drivers and loads; the timing views for the top are written without a driver, whose delay
# would otherwise enter every arc of the view
if {![info exists ::slice_timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only
set sram_cells [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

# every slice port meets a register on both sides of the boundary. Outside, a band register's
# clock-to-output and up to 60 um of band wire and buffering take 40% of the period, and the
# slice keeps 60% for its own pin-to-register wire, so that neither side closes on the other's slack.
set slice_inputs [all_inputs -no_clocks]
set_input_delay {*}$core_edge -max 400 $slice_inputs
set_input_delay {*}$core_edge -min 0 $slice_inputs
set_output_delay {*}$core_edge -max 400 [all_outputs]
set_output_delay {*}$core_edge -min 0 [all_outputs]

# the flow leaves scan_en and scan_mode free. They change only between shift and capture, at the
# shift clock, so the flow gives their paths ten periods of the capturing clock, at least one shift period.
if {[info exists ::flow_scan_free]} {
  set_multicycle_path -setup -end 10 -from [get_ports {scan_en scan_mode}]
  set_multicycle_path -hold -end 9 -from [get_ports {scan_en scan_mode}]
}
