kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram_32x46 = 0.5

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "dsp_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = "stream_*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "err_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "dac_*"
modes = ["func"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_dac_samples_per_cycle"
min = 16

[[goal]]
figure = "bench_max_update_cycles"
max = 8192

[[goal]]
figure = "bench_max_adopt_cycles"
max = 3

[[goal]]
figure = "die_area_um2"
max = 40910
