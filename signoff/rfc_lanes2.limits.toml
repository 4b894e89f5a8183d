kind = "block"
kit = "asap7"
cells = 98000

[timing]
max_delay_ns = 0.943

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.943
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
macro_mw.fakeram_256x128 = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Two-lane build: each lane serves two antennas
[[goal]]
figure = "bench_lanes"
min = 2
max = 2

[[goal]]
figure = "fragment_cycles_at_two_lanes"
value = "bench_fragment_cycles"
max = 1400

[[goal]]
figure = "report_cycles_at_two_lanes"
value = "bench_max_report_cycles"
max = 1400

# Outline fixed at the two-lane RTL freeze
[[goal]]
figure = "die_area_um2"
min = 35200
max = 35300
