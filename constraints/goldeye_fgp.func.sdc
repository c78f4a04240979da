# times in ps, capacitance in fF

# core clock
create_clock -name clk_core -period 1000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# control clock: the gate in u_clkrst passes one core pulse in two, so it rises with core edges 1 and 5 and falls with edge 2
set control_gate [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R" u_clkrst/*] -filter "direction == output"]
create_generated_clock -name clk_ctrl -source [get_ports clk_core] -edges {1 2 5} $control_gate
set_clock_uncertainty -setup 60 [get_clocks clk_ctrl]
set_clock_uncertainty -hold 8 [get_clocks clk_ctrl]

# scan held off in functional mode; the flow leaves both free so that shift paths get hold repair
if {![info exists ::flow_scan_free]} {
  set_case_analysis 0 [get_ports {scan_en scan_mode}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM views are typical only
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set ctrl_edge [at_mean_arrival clk_ctrl]

# input row streams and the control clock enable
set stream_inputs [get_ports {cdef_valid cdef_data* cdef_user* cdef_last fin_valid fin_data* fin_user* fin_last ctrl_clk_en}]
set_input_delay {*}$core_edge -max 400 $stream_inputs
set_input_delay {*}$core_edge -min 0 $stream_inputs
set_output_delay {*}$core_edge -max 400 [get_ports {cdef_ready fin_ready}]
set_output_delay {*}$core_edge -min 0 [get_ports {cdef_ready fin_ready}]

# upscaled rows out
set_input_delay {*}$core_edge -max 400 [get_ports up_ready]
set_input_delay {*}$core_edge -min 0 [get_ports up_ready]
set_output_delay {*}$core_edge -max 400 [get_ports {up_valid up_data* up_user* up_last}]
set_output_delay {*}$core_edge -min 0 [get_ports {up_valid up_data* up_user* up_last}]

# grained rows out
set_input_delay {*}$core_edge -max 450 [get_ports fg_ready]
set_input_delay {*}$core_edge -min 0 [get_ports fg_ready]
set_output_delay {*}$core_edge -max 450 [get_ports {fg_valid fg_data* fg_user* fg_last}]
set_output_delay {*}$core_edge -min 0 [get_ports {fg_valid fg_data* fg_user* fg_last}]

# axi4-lite and interrupt
set_input_delay {*}$ctrl_edge -max 1000 [get_ports axil_* -filter "direction == input"]
set_input_delay {*}$ctrl_edge -min 0 [get_ports axil_* -filter "direction == input"]
set_output_delay {*}$ctrl_edge -max 1000 [get_ports {axil_* irq} -filter "direction == output"]
set_output_delay {*}$ctrl_edge -min 0 [get_ports {axil_* irq} -filter "direction == output"]

# scan ports, 40% of the period outside
set_input_delay {*}$core_edge -max 400 [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$core_edge -min 0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$core_edge -max 400 [get_ports scan_out*]
set_output_delay {*}$core_edge -min 0 [get_ports scan_out*]

# both watermark counts come from the decoder clock and the upscaled count goes back to it, as gray
# codes through two-flop synchronizers, and the resets are asynchronous at the pins. Each is bounded
# to one core period; the zero port delays only give the bound an arrival to count from.
set async_inputs [get_ports {wm_core_gray* wm_final_gray* rst_core_n rst_ctrl_n}]
set_input_delay 0 -clock clk_core $async_inputs
set_output_delay 0 -clock clk_core [get_ports wm_up_gray*]
set_max_delay 1000 -ignore_clock_latency -from $async_inputs
set_max_delay 1000 -ignore_clock_latency -to [get_ports wm_up_gray*]

# the watermark buses' skew inside the block, 0.35 ns of the 1.25 ns between two decoder-clock
# changes: each bit's path between pin and register within 0.3 ns, which leaves 50 ps for the
# registers' clock spread. The SoC keeps its own part below 0.65 ns.
set_max_delay 300 -ignore_clock_latency -from [get_ports {wm_core_gray* wm_final_gray*}] -to [all_registers -data_pins]
set_max_delay 300 -ignore_clock_latency -from [all_registers -clock_pins] -to [get_ports wm_up_gray*]

# no hold relation exists with an asynchronous source or destination
set_false_path -hold -from $async_inputs
set_false_path -hold -to [get_ports wm_up_gray*]

# the flow leaves scan_en and scan_mode free. They change only between shift and capture, at the
# shift clock, so the flow gives their paths ten periods of the capturing clock, at least one shift period.
if {[info exists ::flow_scan_free]} {
  set_multicycle_path -setup -end 10 -from [get_ports {scan_en scan_mode}]
  set_multicycle_path -hold -end 9 -from [get_ports {scan_en scan_mode}]
}
