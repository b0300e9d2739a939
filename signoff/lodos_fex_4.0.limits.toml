# lodos-fex release 4.0, a derivative of release 3.1 with a 1,024-record
# output FIFO: limits from the specification
# Same block, ports, modes, clock, outline and power as release 3.1, and its
# function but for the output FIFO, which holds 1,024 records in one 1024x64
# single-port SRAM, so that the block rides out a longer pause of the
# serializer without losing a window.
# Port budgets stay in nanoseconds, since they are set by wires and logic
# outside the block.
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                        # ceiling, twice the planned 31,000 placed cells

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"                 # TopMetal2 is left to the chip
top_supply_layer = "TopMetal1"

# core and APB clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25                     # 160 MHz
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "apb_pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.21]

# every clock in scan shift, 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

# sample bus from the ADC retiming flops
[[timing.port]]
name = ["smp_data*", "smp_valid"]
modes = ["func"]
input_ns = [0.0, 2.6]

# timestamp sync
[[timing.port]]
name = "ts_sync"
modes = ["func"]
input_ns = [0.0, 2.5]

# hit port to the serializer
[[timing.port]]
name = "hit_ready"
modes = ["func"]
input_ns = [0.0, 3.6]

[[timing.port]]
name = ["hit_data*", "hit_valid"]
modes = ["func"]
output_ns = [0.0, 3.6]

# APB
[[timing.port]]
name = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr*", "apb_pwdata*"]
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = ["apb_prdata*", "apb_pready", "apb_pslverr"]
modes = ["func"]
output_ns = [0.0, 8.0]

# scan pins while in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 25]
output_pct = [0, 25]

# every port in scan shift, against the tester
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# drivers and loads, every port in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20

# sustained rate, 32-sample windows at maximum hit rate
[[goal]]
figure = "bench_window_cycles"
max = 15.0

# release 2.0's outline, so that the block keeps its place on the chip:
# die 1,477.44 x 994.14 um
[[goal]]
figure = "die_area_um2"
max = 1471000

# release 1.0's power at 140 MHz, so that four instances at 160 MHz stay in
# the chip's supply budget of release 1.0 (4 x 23.36 mW)
[[goal]]
figure = "power_mw"
max = 23.36

# the deeper output FIFO: records that the block takes from its extractor
# while hit_ready is held low, at the maximum hit rate, before the first
# window is dropped or discarded (FIGURE held_records)
[[goal]]
figure = "bench_held_records"
min = 1024
