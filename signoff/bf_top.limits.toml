kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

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

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["adc_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["beam_*"]
modes = ["func"]
output_ns = [0.0, 0.375]
load_ff = 10.0

[[timing.port]]
name = ["ring_in_*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["ring_out_*"]
modes = ["func", "shift"]
output_ns = [0.0, 5.0]
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram_256x64 = 1.0

[[goal]]
figure = "bench_beam_samples_per_kcycle"
min = 2000

[[goal]]
figure = "bench_latency_cycles"
max = 22

[[goal]]
figure = "die_area_um2"
max = 81760
