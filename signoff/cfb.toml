include = "signoff/cfb.limits.toml"
design = "design.json"

[files]
synth = "build/synth/cfb.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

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
