# clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks clk]
}

# scan_en selects the mode: 0 for functional operation, 1 for scan shift
set_case_analysis $scan_enable [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# abutting neighbours
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 3 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# beamformer interface
set beamformer_inputs [get_ports {in_valid in_data[*]}]
set_input_delay {*}$outside -max 376 $beamformer_inputs
set_input_delay {*}$outside -min 0 $beamformer_inputs
set_output_delay {*}$outside -max 376 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# estimator interface
set estimator_outputs [get_ports {out_valid out_data[*]}]
set_output_delay {*}$outside -max 424 $estimator_outputs
set_output_delay {*}$outside -min 0 $estimator_outputs
set_input_delay {*}$outside -max 424 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]

# reset
set_input_delay {*}$outside -max 150 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
set scan_budget [expr {0.25 * $clock_period}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
