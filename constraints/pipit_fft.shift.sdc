# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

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

# chain and control inputs
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set inputs [get_ports {rst fft_in_* scan_in[*]}]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 0 $inputs

# chain outputs
set outputs [get_ports {fft_out_* scan_out[*]}]
set_output_delay {*}$core -max 4000 $outputs
set_output_delay {*}$core -min 0 $outputs
