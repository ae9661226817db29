kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = "ord_*"
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.590]
output_ns = [0.0, 0.590]

[[timing.port]]
name = "bk_*"
modes = ["func"]
input_ns = [0.0, 0.765]
output_ns = [0.0, 0.765]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[goal]]
figure = "screens_per_kcycle_scaled"
value = "bench_screens_per_kcycle * 16 / min(bench_walk_contexts, 16)"
min = 1700

[[goal]]
figure = "die_area_um2"
max = 171766
