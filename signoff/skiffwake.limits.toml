# Skiffwake-PUR limits from the specification

kind = "block"
kit = "ihp-sg13g2"

# Planned size is about 33,000 cells; the ceiling is twice that
cells = 66000

[limits]
# 2% per rail at 1.25 times the workload's power is 1.6% at its own power
ir_drop_pct = 1.6

[timing]
max_delay_ns = 10.0

# Core clock: 115 MHz in use, 50 MHz test clock on the same pad
[[timing.clock]]
name = ["clk_core"]
modes = ["func", "mbist"]
period_ns = 8.695

[[timing.clock]]
name = ["clk_core"]
modes = ["shift", "capture"]
period_ns = 20.0

# Staggered shift groups, each at a quarter of the test clock
[[timing.clock]]
name = ["clk_shift*"]
modes = ["shift"]
period_ns = 80.0

[[timing.clock]]
name = ["adc_clk"]
modes = ["func", "mbist"]
period_ns = 10.0

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func", "mbist"]
period_ns = 100.0

# Forwarded readout clock at half the core clock
[[timing.clock]]
name = ["ro_clk"]
modes = ["func", "mbist"]
period_ns = 17.39

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.3]

# ADC bus: 4.5 ns after adc_clk at the pins, no hold margin assumed
[[timing.port]]
name = ["adc_data"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.5]

# Neighbor links: 14 ns in; 12 ns clock-to-out over the 34.78 ns beat
[[timing.port]]
name = ["nbr_e_rx", "nbr_w_rx"]
modes = ["func", "mbist"]
input_ns = [0.0, 14.0]

[[timing.port]]
name = ["nbr_e_tx", "nbr_w_tx"]
modes = ["func", "mbist"]
output_ns = [0.0, 22.78]

# Readout data against the forwarded ro_clk
[[timing.port]]
name = ["ro_data", "ro_frame"]
modes = ["func", "mbist"]
output_ns = [0.0, 7.0]

# SPI at 45% of its period
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "mbist"]
input_pct = [0.0, 45.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "mbist"]
output_pct = [0.0, 45.0]

# View sync, system-synchronous to clk_core
[[timing.port]]
name = ["view_sync"]
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]

# Tester budgets in both scan modes
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Board drivers and loads in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

[routing]
top_layer = "TopMetal2"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Sustained sample rate of the eight pixels at 50 MS/s each
[[goal]]
figure = "bench_sustained_msps"
min = 400

# Outline frozen at RTL freeze: pad-limited die of 2970 um, square core sized
# for 53% starting utilization outside the corner keep-out (2038.08 x 2041.20 um)
[[goal]]
figure = "die_area_um2"
max = 8821000

[[goal]]
figure = "core_area_um2"
min = 4150000
max = 4170000
