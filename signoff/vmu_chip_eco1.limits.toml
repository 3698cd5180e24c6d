# Wartane-VMU chip level after its first functional ECO: the specification's limits, as for the chip

kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 8.68

# clocks: named entries first, since the first match binds
[[timing.clock]]
name = ["spi_sck"]
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["adc_bclk"]
modes = ["func", "bist"]
period_ns = 156.25
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["func", "bist"]
period_ns = 8.68
uncertainty_ns = [0.05, 0.26]

# port budgets at the package pins
[[timing.port]]
name = ["adc_sd*"]
modes = ["func", "bist"]
input_ns = [0.0, 60.0]
against = "pin"

[[timing.port]]
name = ["adc_fs"]
modes = ["func", "bist"]
output_ns = [0.0, 70.0]
against = "pin"

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 10.0]
against = "pin"

# the board load on the tri-state spi_miso pad: the kit characterizes its tri-state pads up to 10 pF of total output load
[[timing.port]]
name = ["spi_miso"]
load_ff = 9000

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10000

[[goal]]
figure = "bench_lane_cycles"
max = 16.0

[[goal]]
figure = "bench_bist_cycles"
max = 6000

# outline at RTL freeze: the square die that 53% utilization of the free core gives
[[goal]]
figure = "die_area_um2"
max = 7044000
