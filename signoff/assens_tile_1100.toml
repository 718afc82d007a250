# The tile of release 1.2, dsp_clk at 0.909 ns
include = "signoff/assens_tile.limits.toml"
design = "designs/assens_tile_1100.json"

[vars]
build = "build/tile-1100"
synthesis = "build/assens_tile_1100"

[files]
synth = "$synthesis/synth.v"
def = "$build/final/assens_tile.def"
gds = "$build/final/assens_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/assens_tile_1100.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/assens_tile.shift.sdc"]

[[timing.port]]
name = "stream_*"
input_ns = [-0.015, 0.30]

[[timing.port]]
name = "cfg_*"
input_ns = [-0.015, 0.60]

[[timing.port]]
name = "coef_data"
input_ns = [-0.015, 0.60]

[[timing.port]]
name = "coef_load"
input_ns = [-0.015, 0.45]

[[timing.port]]
name = "dsp_rst_n"
input_ns = [-0.015, 0.65]

[[timing.port]]
name = "ctx_in"
input_ns = [-0.015, 0.30]

[[timing.port]]
name = "ctx_out"
output_ns = [0.0, 0.659]

[[timing.port]]
name = "dac_*"
output_ns = [0.0, 0.609]

[[timing.port]]
name = "cap_data"
output_ns = [0.0, 0.54]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [-0.015, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [-0.015, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops, the two chains and the clock gate's test enable are put in by the layout flow; the RTL ties scan_out low"
