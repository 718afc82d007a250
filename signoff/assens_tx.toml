include = "signoff/assens_tx.limits.toml"
design = "designs/assens_tx.json"
patience = 4

[files]
synth = "build/assens_tx/synth.v"
def = "build/top/final/assens_tx.def"
gds = "build/top/final/assens_tx.gds"

[[mode]]
name = "func"
sdc = ["constraints/assens_tx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/assens_tx.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[macro]]
name = "assens_tile"
lef = "build/tile/final/assens_tile.lef"
gds = "build/tile/final/assens_tile.gds"
lib = { slow = "build/tile/final/assens_tile_SS.lib", typical = "build/tile/final/assens_tile_TT.lib", fast = "build/tile/final/assens_tile_FF.lib" }

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "stream_*"
modes = ["shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "err_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "dac_*"
modes = ["shift"]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
