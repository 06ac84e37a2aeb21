# eldana_lrx: the top, with four lrx_channel partitions
kind = "block"
kit = "ihp-sg13g2"

# Twice the top's own planned 22,000 cells
cells = 44000

# Static drop shared with the partitions, which take the other 1.0%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Crossings and asynchronous inputs
[timing]
max_delay_ns = 8.0

# Clocks
[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.48]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# ADC data, valid 0.8 to 3.6 ns after the forwarded clock at the pin
[[timing.port]]
name = "rx*_adc_data*"
modes = ["func"]
input_ns = [0.8, 3.6]
against = "pin"

# Frame bus pass-through
[[timing.port]]
name = "fb_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]

# Point stream
[[timing.port]]
name = "pt_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.6]

# Hop code to the laser's synthesizer
[[timing.port]]
name = "hop_*"
modes = ["func"]
output_ns = [0.0, 3.6]

# AXI4-Lite on clk_cfg
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# Outline: under 7 mm2, and no smaller than 62% utilization allows for the
# planned size. 126,000 placed cells of 20 um2 and the 15 SRAMs' 1.29 mm2
# take 3.81 mm2, which at 62% fill 6.15 mm2 of core before the channels and
# the gap, so the die is at least 6.2 mm2.
[[goal]]
figure = "die_area_um2"
min = 6200000
max = 7000000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 2.99
max = 3.01

# Throughput: a pixel in ceil(8192 / L) core cycles, with L from 4 to 16
[[goal]]
figure = "bench_search_lanes"
min = 4
max = 16

[[goal]]
figure = "pixel_cycles_over_bound"
value = "bench_pixel_cycles - 8192.0 / bench_search_lanes"
max = 0.999
