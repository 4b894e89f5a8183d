# Speed grade of the four-lane block: clk_core at 1.2 GHz, port budgets as the four-lane block's
kind = "block"
kit = "asap7"
cells = 100000

[timing]
max_delay_ns = 0.833

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["cor_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["cir_*", "fp_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2

[power]
# 1.5 mW at 943 ps, scaled to 833 ps
macro_mw.fakeram_256x128 = 1.7

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_lanes"
min = 4
max = 4

[[goal]]
figure = "fragment_cycles_at_four_lanes"
value = "bench_fragment_cycles * bench_lanes / 4"
max = 700

[[goal]]
figure = "report_cycles_at_four_lanes"
value = "bench_max_report_cycles - 275 * (4 - bench_lanes)"
max = 850

# Outline of the four-lane block, so that the grade takes its place in the chip
[[goal]]
figure = "die_area_um2"
min = 38400
max = 38500
