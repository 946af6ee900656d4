kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x128 = 8.0
fakeram_256x64 = 5.0

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 1.0047
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "mbist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["desc_*", "ref_*", "orig_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["result_*", "pred_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
load_ff = 15.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_cu64_cycles"
max = 9222

[[goal]]
figure = "bench_mbist_cycles"
max = 12000

# Outline frozen with the RTL: die 339.984 x 213.840 um (core 335.664 x 209.520 um), sized at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 72703
