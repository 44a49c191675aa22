kind = "block"
kit = "ihp-sg13g2"
cells = 66000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 8.696
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "sample_clk"
modes = ["func", "bist"]
period_ns = 12.207
uncertainty_ns = [0.05, 0.367]

[[timing.clock]]
name = "mac_clk"
modes = ["func", "bist"]
period_ns = 24.414
uncertainty_ns = [0.05, 0.733]

[[timing.clock]]
name = "spi_clk"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.port]]
name = ["sample_data*", "sample_tag*", "sample_frame"]
modes = ["func", "bist"]
input_ns = [1.0, 6.0]
against = "pin"

[[timing.port]]
name = ["desc_data*", "desc_valid"]
modes = ["func", "bist"]
input_ns = [2.0, 11.0]
against = "pin"

[[timing.port]]
name = ["sym_*", "desc_ready"]
modes = ["func", "bist"]
output_ns = [0.0, 12.414]
against = "pin"

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 25.0]
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = "*"
load_ff = 10000

[[goal]]
figure = "bench_symbol_cycles"
max = 22.5

[[goal]]
figure = "bench_max_seed_latency_cycles"
max = 13

[[goal]]
figure = "bench_max_bist_cycles"
max = 6000

[[goal]]
figure = "die_area_um2"
max = 9890774
