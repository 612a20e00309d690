include = "signoff/cfb.limits.toml"
design = "$build/revc/design.json"

[vars]
build = "build"

[files]
synth = "$build/revc/synth/cfb.v"
def = "$build/revc/flow/final.def"
gds = "$build/revc/flow/final.gds"

# REVISION C
# A second metal-only change of the signed-off base, made on revision B's layout:
# the same cells in the same places, with more spare cells connected and only wires
# and vias above li1 rerouted. The start is the base, so that revision B's change
# and this one are judged together.
[frozen]
start = "$build/flow/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "revisions B and C only connect spare cells of the base, which keep their places and masters, so no kept item lists an exception; the ECO script reports the cells that each change uses"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "$build/flow/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name = ["*.u_macro/addr0*", "*.u_macro/wmask0*", "*.u_macro/addr1*"]
reason = "the SRAM's typical view sets a 0.04 ns transition limit on its address and mask pins that no cell of the kit meets; the SDC holds them to 0.75 ns instead"

[[mode]]
name = "func"
sdc = ["constraints/cfb.sdc"]
vars = { CFB_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/cfb.sdc"]
vars = { CFB_MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["constraints/cfb.sdc"]
vars = { CFB_MODE = "capture" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are inserted by the layout flow; the RTL has the scan ports, scan_out tied low and scan_in unread"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word aligned, so the byte address bits are not decoded"

# CROSSINGS
[[crossing]]
scheme = "other"
modes = ["capture", "shift"]
from = ["rst_n", "apb_presetn"]
reason = "in the test modes scan_mode hands both reset pins straight to the flops, past their synchronizers, so that the tester controls reset; the pins are held static while the tester shifts and captures"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "apb_presetn"]
reason = "asynchronous reset pins, asserted asynchronously and released through a two-flop synchronizer in each domain that they reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_bin_seq.core_ready", "u_regs.active_bank", "u_regs.apply_pending", "u_regs.sticky_error", "u_regs.u_link.request_toggle", "u_regs.u_link.acknowledge_toggle"]
reason = "core status levels read by the register file, and the request and acknowledge toggles of the handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["spare_1823_496_sdfrtp_3"]
reason = "CONFIG.INTERLOCK of revision C, an APB register built from a spare flop, read by the core through a two-flop synchronizer of spare flops on clk"

[[crossing]]
scheme = "synchroniser"
from = ["spare_*"]
reason = "the saturation flags of revision B, sticky flops on core_clk built from spare flops, each read by the register file through a two-flop synchronizer of spare flops on apb_pclk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.config_bank", "u_regs.config_leak", "u_regs.config_delay", "u_regs.held_op", "u_regs.held_index", "u_regs.held_write_data"]
reason = "APB registers that hold still for the whole handshake; the core captures them only when the synchronized request toggle arrives"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_read_data", "u_regs.result_refused"]
reason = "the core's read data and refusal, held until the acknowledgement; the register file captures them only when the synchronized acknowledge toggle arrives"
