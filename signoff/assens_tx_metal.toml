# The top of release 1.3: revision 1.2 of the function put into release
# 1.2's routed top with its spare cells and new wires alone, dsp_clk at
# 0.909 ns, with the 1.2 tile's views
include = "signoff/assens_tx.limits.toml"
design = "designs/assens_tx_metal.json"
patience = 4

[vars]
build = "build/metal/top"
start = "build/top-1100"
tile = "build/tile-1100"
synthesis = "build/assens_tx_metal"

[files]
synth = "$synthesis/synth.v"
def = "$build/final/assens_tx.def"
gds = "$build/final/assens_tx.gds"

# Only wires and vias up to M4 change. The base layers, every cell and its
# place, the fill, the pins and the outline stay as in release 1.2.
[frozen]
start = "$start/final/assens_tx.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = ["spare_0_3_11", "spare_1_3_11", "spare_1_3_12", "spare_5_2_11", "spare_5_2_12"]
reason = "the five spare flops that hold CTRL.auto_adopt, the round's copy of it and the three load stages join leaf nets of the clock tree; V4 and above are held because the patch's wires need only M1 to M4, and the wire from the first load stage to the adopt unit needs M4 to cross the bus band above the tiles"

[[mode]]
name = "func"
sdc = ["constraints/assens_tx_metal.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/assens_tx_metal.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

[[macro]]
name = "assens_tile"
lef = "$tile/final/assens_tile.lef"
gds = "$tile/final/assens_tile.gds"
lib = { slow = "$tile/final/assens_tile_SS.lib", typical = "$tile/final/assens_tile_TT.lib", fast = "$tile/final/assens_tile_FF.lib" }

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops, its two chains and the clock gates' test enables are put in by the layout flow; the RTL ties scan_out[17:16] low"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_apb_regs.cmd_req", "u_control.u_apb_regs.adopt_req", "u_control.u_apb_regs.status_ack", "u_control.u_command.cmd_ack", "u_control.u_adopt.adopt_ack", "u_control.u_status.status_req"]
reason = "request and acknowledge levels of the command, adopt and status handshakes, each through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["dsp_rst_n"]
to = ["u_control.u_dsp_reset_sync.u_sync.first_stage", "u_control.u_dsp_reset_apb_sync.first_stage"]
reason = "asynchronous reset pin, synchronised in both clock domains"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["apb_rst_n"]
to = ["u_control.u_apb_reset_sync.u_sync.first_stage", "u_control.u_apb_reset_dsp_sync.first_stage"]
reason = "asynchronous reset pin, synchronised in both clock domains"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_apb_regs.cmd_apply", "u_control.u_apb_regs.cmd_capture", "u_control.u_apb_regs.cmd_shadow_write", "u_control.u_apb_regs.cmd_shadow_read", "u_control.u_apb_regs.cmd_store_load", "u_control.u_apb_regs.cmd_store_save", "u_control.u_apb_regs.cmd_store_write", "u_control.u_apb_regs.cmd_store_read", "u_control.u_apb_regs.cos_value", "u_control.u_apb_regs.sin_value", "u_control.u_apb_regs.shadow_value", "u_control.u_apb_regs.ctrl_mu", "u_control.u_apb_regs.ctrl_skip", "u_control.u_apb_regs.store_wdata", "u_control.u_apb_regs.store_word", "u_control.u_apb_regs.store_bin"]
reason = "command flags and staged data, held by the APB side from the request until the acknowledge, taken in the dsp_clk domain on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_status.status_word", "u_control.u_shadow.shadow_read_data", "u_control.u_coef_store.store_read_data", "u_control.u_coef_store.load_failed"]
reason = "status and read-back data, held by the dsp_clk side from before its request or acknowledge rises, taken in the apb_clk domain on the synchronised level"

[[crossing]]
scheme = "qualified"
from = ["spare_0_3_11"]
reason = "CTRL.auto_adopt in the spare flop spare_0_3_11, held by the APB side like mu and skip from the CAPTURE request until the acknowledge (a CTRL write is refused then), taken into the round's flag in the dsp_clk domain on the synchronised request"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are byte addresses of 32-bit registers, so the two lowest bits are ignored"

# Targets of the ECO, set from the patch alone before its sign-off run:
# 23 spare cells in 6 clusters, 51 nets whose pins change (23 new nets, 10
# released nets routed again, among them the 6 tie nets, and 18 released
# nets that gain a branch, among them 3 clock leaf nets), with 5 nets (10%)
# to spare. No cell is added, removed, moved or resized.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 56
