kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[goal]]
figure = "die_area_um2"
max = 6470
