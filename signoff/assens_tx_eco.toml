include = "signoff/assens_tx.limits.toml"
design = "designs/assens_tx_eco.json"
patience = 4

[files]
synth = "build/eco/assens_tx/synth.v"
def = "build/eco/top/final/assens_tx.def"
gds = "build/eco/top/final/assens_tx.gds"

# The ECO starts from the released routed top. It adds cells in free
# sites and reroutes, so every released cell keeps its place, and the base
# layers change where the new cells take the place of fill.
[frozen]
start = "build/top/final/assens_tx.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  "_20312_", "_20317_", "_20318_", "_20319_", "_20320_", "_20323_", "_20358_", "_20359_",
  "_20360_", "_20362_", "_20363_", "_20366_", "_20367_", "_20369_", "_20372_", "_20374_",
  "_20375_", "_20376_", "_20378_", "_20379_", "_20380_", "_20382_", "_20384_", "_20578_",
  "_20579_", "_20580_", "_20581_", "_20582_", "_20583_", "_20584_", "_20585_", "_20586_",
  "_29111_", "_29112_", "hold12458", "hold14718", "load_slew10422", "load_slew10423", "load_slew10427", "load_slew10428",
  "rebuffer1032", "rebuffer10474", "rebuffer10475", "rebuffer6297", "rebuffer6298", "rebuffer6299", "rebuffer6300", "rebuffer6301",
  "rebuffer6302", "rebuffer7341", "rebuffer7342", "rebuffer8005", "rebuffer8019", "rebuffer8020", "rebuffer9554", "rebuffer9555",
  "remap11473",
]
reason = "the released gates of the three changed registers' read and error cones that no other logic reads after the ECO, swept as dead"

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

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are byte addresses of 32-bit registers, so the two lowest bits are ignored"

# Targets of the ECO, set before its sign-off run from the patch (77 cells
# on 77 nets, 57 dead cells, 140 released nets that gain loads) and the
# stage's development run on it (470 cells added, 2,271 nets with a new
# wire), with about 10% to spare
[[goal]]
figure = "cells_added"
max = 520

[[goal]]
figure = "cells_removed"
max = 57

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2800
