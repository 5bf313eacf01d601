kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# added to each SRAM's Liberty power, which is 3.0 mW per macro at 941 ps:
# 4 mW per 256x128 as specified; each 256x64 stays at 3.0 mW, 0.5 mW above
# the specified 2.5 mW, because the check takes only additions above zero
macro_mw.fakeram_256x128 = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]
against = "mean"

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.424]
output_ns = [0.0, 0.424]
against = "mean"

[[goal]]
figure = "bench_pairs_per_cycle"
min = 0.99

[[goal]]
figure = "die_area_um2"
max = 26669.3
