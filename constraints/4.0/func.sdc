# lodos_fex release 4.0, functional mode

source /opt/signoff/sdc.tcl

# core clock, 160 MHz
create_clock -name clk -period 6.25 [get_ports clk]

# APB clock, 50 MHz, asynchronous to clk
create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]

# functional mode: scan shift off, clock gates and reset synchronizers in use
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# OCV
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

# sample bus
set_input_delay {*}$core -max 2.6 [get_ports {smp_data[*] smp_valid}]
set_input_delay {*}$core -min 0.0 [get_ports {smp_data[*] smp_valid}]

# timestamp
set_input_delay {*}$core -max 2.5 [get_ports ts_sync]
set_input_delay {*}$core -min 0.0 [get_ports ts_sync]

# hit port
set_input_delay {*}$core -max 3.6 [get_ports hit_ready]
set_input_delay {*}$core -min 0.0 [get_ports hit_ready]
set_output_delay {*}$core -max 3.6 [get_ports {hit_data[*] hit_valid}]
set_output_delay {*}$core -min 0.0 [get_ports {hit_data[*] hit_valid}]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 9.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 8.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# scan pins, a quarter of the core period
set scan_budget [expr {0.25 * 6.25}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# Resets are asserted asynchronously and released through their synchronizers,
# so the pins carry no budget. rst_n also clears the bridge's core-in-reset
# flag, which the bridge reads through two more apb_pclk flops. Each pin is
# bounded to one core period.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]
set_false_path -hold -from [get_ports {rst_n apb_presetn}]
