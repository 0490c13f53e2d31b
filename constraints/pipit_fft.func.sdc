# clk
create_clock -name clk -period 941 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# functional mode holds the scan enable low. The layout flow sets flow_scan_free and times it from the pin
# instead, so that its fanout tree is built and repaired; in shift mode it has a whole 10 ns cycle.
if {![info exists ::flow_scan_free]} {
  set_case_analysis 0 [get_ports scan_en]
}

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the delay-line macros have a typical view only, so they carry twice the derate
set macros [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros

# port electrical
set_load 5 [all_outputs]

# the timing views are written without the driver, which write_timing_model would count into every arc
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

# feed and control inputs
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set inputs [get_ports {rst fft_in_* scan_in[*]}]
if {[info exists ::flow_scan_free]} {
  set_input_delay {*}$core 0 [get_ports scan_en]
}
set_input_delay {*}$core -max 565 $inputs
set_input_delay {*}$core -min 0 $inputs

# bins to the power unit
set outputs [get_ports {fft_out_* scan_out[*]}]
set_output_delay {*}$core -max 565 $outputs
set_output_delay {*}$core -min 0 $outputs
