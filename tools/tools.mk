# TOOLS
SYNTH        = gatesyn
SIMULATOR    = poppy
EQUIV        = eqcheck
PNR_EXE      = laypnr
OPENROAD_EXE = $(PNR_EXE)
VERILATOR    = verilator

TOOLS_DIR = tools

# SYNTHESIS
# $(call synth_run,LANES,OUT_DIR)
SYNTH_SCRIPT = $(TOOLS_DIR)/synth.tcl
synth_run = $(SYNTH) $(SYNTH_SCRIPT) $(1) $(2) $(SRAM_LIB) $(SRAM_LEF) $(SDC) $(RTL) > $(2)/synth.log 2>&1

# EQUIVALENCE
# $(call equiv_run,WORK_DIR,NETLIST,STAGES_DIR,LANES,SCAN)
EQUIV_SCRIPT = $(TOOLS_DIR)/equiv.sh
EQUIV_WALL_SECONDS = 1800
equiv_run = EQUIV=$(EQUIV) SYNTH=$(SYNTH) WALL_SECONDS=$(EQUIV_WALL_SECONDS) \
	$(EQUIV_SCRIPT) $(1) $(2) $(3) $(4) $(5) $(CELL_LIB) $(SRAM_LIB) -- $(RTL)

# SIMULATION
# $(call sim_run,LOG,PLUSARGS)
SIM_SEED = 1
sim_run = $(SIMULATOR) sim --timescale 1ns/1ps $(BENCH) $(RTL) $(CELL_MODELS) --top cfb_tb --seed $(SIM_SEED) $(2) > $(1) 2>&1

# LINT
# Kit cells are declared by the kit's empty modules, and only the clock gate may be instantiated.
lint_run = $(SYNTH) lint --top cfb --rules chip --empty-blackboxes \
	--ours $(SRAM_MODEL) --ours $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v \
	--lib-cells $(CELL_LIB) --except sky130_fd_sc_hd__sdlclkp_4 $(RTL)

# SCAN AND RESET CHECKS
# $(call scan_sim_run,LOG,NETLIST,PLUSARGS) and $(call xcheck_run,LOG,DESIGN_FILES)
# Both run four-state, the netlists from X with the cell models and no specify blocks.
CHECK_SIM_THREADS = 4
check_sim = $(SIMULATOR) sim --threads $(CHECK_SIM_THREADS) --build-threads $(CHECK_SIM_THREADS) --timescale 1ns/1ps \
	-nospecify --seed $(SIM_SEED) $(CELL_MODELS)
scan_sim_run = $(check_sim) $(SRAM_MODEL) $(2) $(SCAN_BENCH) --top cfb_scan_tb $(3) > $(1) 2>&1
xcheck_run = $(check_sim) $(SRAM_MODEL) $(2) $(XCHECK_BENCH) --top cfb_xcheck_tb > $(1) 2>&1
# $(call cmul_run,LOG,MULTIPLIER): the unit check of the lane multiplier
cmul_run = $(SIMULATOR) sim --timescale 1ns/1ps $(CMUL_BENCH) $(2) --top cfb_cmul_tb --seed $(SIM_SEED) > $(1) 2>&1
# $(call skew_run,LOG,DESIGN_FILES): the reset-skew check of the request crossing
skew_run = $(check_sim) $(SRAM_MODEL) $(2) $(SKEW_BENCH) --top cfb_reset_skew_tb > $(1) 2>&1
