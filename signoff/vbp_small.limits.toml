kind = "block"
kit = "asap7"
cells = 22000                        # twice about 11,000 cells: the first synthesis gave 9,070 cells at three tables against 10,560 at five, which scales the 12,482 of the spare base (module by module) to about 10,700, and about 300 spares

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 2.22   # 2 mW at 900 MHz, scaled to 1000 MHz

# CLOCKS
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# PORT BUDGETS
# The same fractions of the clk_core period as at 900 MHz: 35% TAGE and final, 40% fetch, 50% retire, 55% value, flush and reset
[[timing.port]]
name = "tage_*"
modes = ["func"]
input_ns = [0.0, 0.350]

[[timing.port]]
name = "final_*"
modes = ["func"]
output_ns = [0.0, 0.350]

[[timing.port]]
name = "fetch_*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "retire_*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "value_*"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "flush_*"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "core_rst_n"
modes = ["func"]
input_ns = [0.0, 0.550]

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_predictions_per_kcycle"
min = 1000

[[goal]]
figure = "bench_trained_blocks_per_kcycle"
min = 1000

[[goal]]
figure = "bench_fetch_to_final_cycles"
max = 5

[[goal]]
figure = "bench_flush_to_prediction_cycles"
max = 4

# OUTLINE
# The three-table derivative: 16 macros in the L around TAGE with the notch about a quarter of the box. Four
# macro columns of the compact outline's kind are about 106 um wide, and a west arm with about 1,300 to 1,600 um2
# for the logic outside the tables then needs a box of about 12,600 to 13,000 um2 for a notch of 24%
[[goal]]
figure = "die_area_um2"
max = 13000
