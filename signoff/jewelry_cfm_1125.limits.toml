# 1.125 GHz speed grade: the limits of jewelry_cfm with the functional period
# cut to 888 ps; the neighbours' delays and the clock uncertainty stay absolute
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
# added to each SRAM's Liberty power, about 3.2 mW per macro at 888 ps: the
# specified full-rate figures scaled to 1.125 GHz are 2.65 mW per 256x64 and
# 4.24 mW per 256x128, so each 256x128 takes 1.1 mW, and each 256x64 keeps
# its Liberty power, above 2.65 mW, because the check takes only additions
# above zero
macro_mw.fakeram_256x128 = 1.1

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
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
