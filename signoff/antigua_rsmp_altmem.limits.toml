# Antigua-RSMP 100 MHz low-power grade on the alternate SRAM, sign-off limits from the specification

kind = "block"
kit = "sky130hd"
cells = 44000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sram_1rw1r_32_256_8_sky130 = 6.0

# Clocks by mode
[[timing.clock]]
name = ["clk_oct"]
modes = ["oct", "lidar"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk_lid"]
modes = ["oct", "lidar"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["hclk"]
modes = ["oct", "lidar"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["out_clk"]
modes = ["oct"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["out_clk"]
modes = ["lidar"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk_core"]
modes = ["oct"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]
optional = true

[[timing.clock]]
name = ["clk_core"]
modes = ["lidar"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]
optional = true

[[timing.clock]]
name = ["*"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Port budgets by interface and mode
[[timing.port]]
name = ["adc_*"]
modes = ["oct"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["adc_*"]
modes = ["lidar"]
input_ns = [0.0, 8.0]

[[timing.port]]
name = ["h*"]
modes = ["oct", "lidar"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

[[timing.port]]
name = ["out_*"]
modes = ["oct"]
output_ns = [0.0, -4.5]
against = "pin"

[[timing.port]]
name = ["out_*"]
modes = ["lidar"]
output_ns = [0.0, -9.0]
against = "pin"

[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# Throughput of the sustained workload
[[goal]]
figure = "bench_samples_per_cycle"
min = 1.0

# Outline of the alternate-SRAM derivative
[[goal]]
figure = "die_area_um2"
max = 3200000

# Power on the sustained OCT workload at the grade's period
[[goal]]
figure = "power_mw"
max = 110.0
