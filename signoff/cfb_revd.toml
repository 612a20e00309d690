include = "signoff/cfb_revd.limits.toml"
design = "build/revd/design.json"

[files]
synth = "build/revd/synth/cfb.v"
def = "build/revd/flow/final.def"
gds = "build/revd/flow/final.gds"

# REVISION D
# The base's all-layer stepping: revision C's function in its RTL and gates, laid out anew
# as a drop-in for the base (outline, pin names and positions, memories with their places and
# orientations, constraints and targets the base's), with a spare share of its own. An
# all-layer stepping has no [frozen] table.

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "build/revd/flow/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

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
scheme = "qualified"
from = ["u_regs.config_bank", "u_regs.config_leak", "u_regs.config_delay", "u_regs.held_op", "u_regs.held_index", "u_regs.held_write_data"]
reason = "APB registers that hold still for the whole handshake; the core captures them only when the synchronized request toggle arrives"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_read_data", "u_regs.result_refused"]
reason = "the core's read data and refusal, held until the acknowledgement; the register file captures them only when the synchronized acknowledge toggle arrives"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.saturation_flag"]
reason = "the saturation flags, sticky flops on core_clk, each read by the register file through a two-flop synchronizer on apb_pclk that has no reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_interlock"]
reason = "CONFIG.INTERLOCK, an APB register read by the core through a two-flop synchronizer on clk"
