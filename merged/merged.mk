# MERGED-MEMORY DERIVATIVE
# Revision B's function at three lanes with each lane's state and coefficients in one memory
# read through both ports: four memories instead of ten, in an outline and mask set of its own.
MERGED_DIR = $(BUILD)/merged
MERGED_SYNTH_DIR = $(MERGED_DIR)/synth
MERGED_NETLIST = $(MERGED_SYNTH_DIR)/cfb.v
MERGED_SDC = constraints/cfb.sdc
MERGED_LANES = 3

.PHONY: merged-sources merged-synth merged-lint merged-bench merged-bench-verilator merged-bench-simulator

# SOURCES
# Revision B's patched RTL with the derivative's lane, top, memory wrapper and schedule units
# laid over it, file by file, in a folder of its own; its units never enter rtl/.
MERGED_UNITS = $(sort $(wildcard merged/rtl/*.v))
MERGED_RTL_DIR = $(MERGED_DIR)/rtl
MERGED_RTL := $(addprefix $(MERGED_RTL_DIR)/,$(sort $(notdir $(RTL)) $(notdir $(MERGED_UNITS))))

merged-sources: $(MERGED_DIR)/sources.done

$(MERGED_DIR)/sources.sha: $(REVB_DIR)/sources.done FORCE
	$(call stamp,$@,$(REVB_RTL) $(REVB_DIR)/design.json $(MERGED_UNITS) merged/design.py,)

$(MERGED_DIR)/sources.done: $(MERGED_DIR)/sources.sha
	rm -f $@
	rm -rf $(MERGED_RTL_DIR)
	mkdir -p $(MERGED_RTL_DIR)
	cp $(REVB_RTL) $(MERGED_RTL_DIR)/
	cp $(MERGED_UNITS) $(MERGED_RTL_DIR)/
	test $$(ls $(MERGED_RTL_DIR)/*.v | wc -l) -eq $(words $(MERGED_RTL))
	python3 merged/design.py $(REVB_DIR)/design.json $(MERGED_DIR)/design.json $(MERGED_RTL) $(MERGED_SDC)
	touch $@

$(MERGED_RTL): $(MERGED_DIR)/sources.done

# LINT
merged-lint: private RTL = $(MERGED_RTL)
merged-lint: $(MERGED_DIR)/sources.done
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME --top-module cfb $(CELL_MODELS) $(SRAM_MODEL) $(MERGED_RTL)
	$(lint_run)

# SYNTHESIS
# The derivative's RTL, synthesized as the base is against the project's constraints.
$(MERGED_SYNTH_DIR)/inputs.sha: $(MERGED_DIR)/sources.done $(SRAM_LIB) $(SRAM_LEF) FORCE
	$(call stamp,$@,$(MERGED_RTL) $(MERGED_SDC) $(SYNTH_SCRIPT) $(TOOLS_DIR)/tools.mk $(CELL_LIB),lanes=$(MERGED_LANES) $$($(SYNTH) --version))

$(MERGED_NETLIST): private RTL = $(MERGED_RTL)
$(MERGED_NETLIST): private SDC = $(MERGED_SDC)
$(MERGED_NETLIST): $(MERGED_SYNTH_DIR)/inputs.sha
	rm -rf $(@D)/stages $@
	$(call synth_run,$(MERGED_LANES),$(@D))

merged-synth: $(MERGED_NETLIST)

# SIMULATION
# The locked bench with the revision B patch, unchanged, on the derivative's RTL with the
# base's cases: every run must end on BENCH PASS in Verilator, built with assertions on, and
# in the simulator, and neither may report a memory collision or a queue or buffer out of range.
MERGED_SIM = $(MERGED_DIR)/sim
MERGED_ASSERTIONS = memory collision\|write queue over\|staging buffer out of range\|port 1 asked

merged-bench: merged-bench-verilator merged-bench-simulator

merged-bench-verilator: $(foreach run,$(REVB_RUNS),$(MERGED_SIM)/verilator/$(run).passed)

merged-bench-simulator: $(foreach run,$(REVB_RUNS),$(MERGED_SIM)/simulator/$(run).passed)

$(MERGED_SIM)/inputs.sha: $(MERGED_DIR)/sources.done $(REVB_DIR)/sources.done FORCE
	$(call stamp,$@,$(MERGED_RTL) $(REVB_BENCH) $(TOOLS_DIR)/tools.mk $(wildcard tests/cases/*),$$($(VERILATOR) --version) $$($(SIMULATOR) --version))

$(MERGED_SIM)/verilator/Vcfb_tb: $(MERGED_SIM)/inputs.sha
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --assert -Wno-fatal --build-jobs 4 --timescale 1ns/1ps --top-module cfb_tb -Mdir $(@D)/obj \
		$(CELL_MODELS) $(REVB_BENCH) $(MERGED_RTL) > $(@D)/build.log 2>&1 || { grep '%Error' $(@D)/build.log | head -n 20; exit 1; }
	cp $(@D)/obj/Vcfb_tb $@

$(MERGED_SIM)/verilator/%.passed: $(MERGED_SIM)/verilator/Vcfb_tb
	rm -f $@
	$< $(call bench_args,$*) > $(@D)/$*.log 2>&1 || { grep '^BENCH\|$(MERGED_ASSERTIONS)' $(@D)/$*.log | head -n 5; exit 1; }
	grep '^BENCH' $(@D)/$*.log | tail -n 1 | grep -qx 'BENCH PASS'
	! grep -q 'BENCH FAIL\|Assertion failed\|$(MERGED_ASSERTIONS)' $(@D)/$*.log
	touch $@

$(MERGED_SIM)/simulator/%.passed: private RTL = $(MERGED_RTL)
$(MERGED_SIM)/simulator/%.passed: private BENCH = $(REVB_BENCH)
$(MERGED_SIM)/simulator/%.passed: $(MERGED_SIM)/inputs.sha
	@mkdir -p $(@D)
	rm -f $@
	$(call sim_run,$(@D)/$*.log,$(call bench_args,$*))
	grep '^BENCH' $(@D)/$*.log | tail -n 1 | grep -qx 'BENCH PASS'
	! grep -q 'BENCH FAIL\|$(MERGED_ASSERTIONS)' $(@D)/$*.log
	touch $@

-include merged/checks.mk
-include merged/layout.mk
