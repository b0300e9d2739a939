# lodos_fex release 4.0, constraints for synthesis and layout
# scan_en and scan_mode are left free here, so that repair also sees the
# shift paths and the reset bypass. The sign-off modes hold them by case
# analysis (func.sdc, shift.sdc).

source /opt/signoff/sdc.tcl

# core clock, 160 MHz
create_clock -name clk -period 6.25 [get_ports clk]

# APB clock, 50 MHz, asynchronous to clk
create_clock -name apb_pclk -period 20.0 [get_ports apb_pclk]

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
# The budget's minimum is 0 from the mean clock arrival (func.sdc). A chip
# that times the block by its Liberty views counts from the shortest
# insertion instead, which stands about 0.8 ns (slow) and 0.3 ns (fast)
# before the mean, so the layout holds these inputs to a minimum below 0 and
# the hold repair puts delay behind them. The fast corner decides, since one
# constraint serves both. smp_valid takes less: its setup path ends at the
# sample strobe's clock gate.
set_input_delay {*}$core -min -0.30 [get_ports {smp_data[*]}]
set_input_delay {*}$core -min -0.20 [get_ports {smp_valid}]

# timestamp
set_input_delay {*}$core -max 2.5 [get_ports ts_sync]
set_input_delay {*}$core -min -0.20 [get_ports ts_sync]

# hit port
# hit_ready's hold at the chip counts from the latest register clock among
# its loads (the stage count and hit_valid), and release 4.0's tree spreads
# its insertion by 0.94 ns at the slow corner: with a minimum of 0 its margin
# in the port table was -0.05 ns there. A minimum of -0.15 ns lets the hold
# repair pad those short paths; the setup path into the head's clock gates
# is another branch (specification, Release 4.0 output FIFO).
set_input_delay {*}$core -max 3.6 [get_ports hit_ready]
set_input_delay {*}$core -min -0.15 [get_ports hit_ready]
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
set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_mode}]
# as the sample bus, for the chip's timing from the shortest insertion
set_input_delay {*}$core -min -0.35 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# Resets are asserted asynchronously and released through their synchronizers,
# so the pins carry no budget. rst_n also clears the bridge's core-in-reset
# flag, which the bridge reads through two more apb_pclk flops. Each pin is
# bounded to one core period, which also covers the scan_mode bypass of the
# synchronizers.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports {rst_n apb_presetn}]

# In scan shift the resets pass the bypass straight to the flops and are timed
# like data with no minimum delay, while each synchronizer's own flops take
# the pin in every mode. A zero minimum delay here lets hold repair cover
# their removal checks too.
set_input_delay {*}$core -min 0.0 [get_ports rst_n]
set_input_delay {*}$apb -min 0.0 [get_ports apb_presetn]

# scan_mode selects the mode and is set by the tester with the clocks stopped;
# sign-off holds it by case analysis in each mode. Here it is left free so that
# both sides of its muxes are repaired. Its own paths are bounded to two core
# periods, which keeps them constrained without timing them edge to edge.
set_max_delay 12.5 -from [get_ports scan_mode]
set_false_path -hold -from [get_ports scan_mode]

# scan_en is timed against clk. Its paths into the APB domain are bounded
# like a crossing rather than timed against unrelated edges.
set_max_delay 6.25 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks apb_pclk]
set_false_path -hold -from [get_ports scan_en] -to [get_clocks apb_pclk]
