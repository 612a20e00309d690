# REVISION D
# The base's all-layer stepping: revision C's function in its RTL and gates, a drop-in for
# the base (outline, pins, memories, constraints and targets the base's), with a spare
# share of its own placed where revisions B and C show that changes land.
REVD_DIR = $(BUILD)/revd
REVD_SYNTH_DIR = $(REVD_DIR)/synth
REVD_NETLIST = $(REVD_SYNTH_DIR)/cfb.v
REVD_SDC = constraints/cfb.sdc
REVD_LANES = 3

.PHONY: revd-sources revd-synth revd-lint revd-bench revd-bench-verilator revd-bench-simulator revd-keep-cost

# SOURCES
# Revision C's patched RTL (the frozen RTL with revision B's and revision C's patches) with
# keep attributes added on the keep list's nets by revd/keep.patch, in a folder of its own.
REVD_PATCH = revd/keep.patch
REVD_RTL_DIR = $(REVD_DIR)/rtl
REVD_RTL := $(addprefix $(REVD_RTL_DIR)/,$(notdir $(REVC_RTL)))

revd-sources: $(REVD_DIR)/sources.done

$(REVD_DIR)/sources.sha: $(REVC_DIR)/sources.done FORCE
	$(call stamp,$@,$(REVC_RTL) $(REVC_DIR)/design.json $(REVD_PATCH) revd/design.py,)

$(REVD_DIR)/sources.done: $(REVD_DIR)/sources.sha
	rm -f $@
	rm -rf $(REVD_RTL_DIR)
	mkdir -p $(REVD_RTL_DIR)
	cp $(REVC_RTL) $(REVD_RTL_DIR)/
	patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(REVD_DIR) < $(REVD_PATCH) > $(REVD_DIR)/patch.log 2>&1 \
		|| { cat $(REVD_DIR)/patch.log; exit 1; }
	cat $(REVD_DIR)/patch.log
	! grep -qi 'offset\|fuzz' $(REVD_DIR)/patch.log
	test $$(ls $(REVD_RTL_DIR)/*.v | wc -l) -eq $(words $(REVD_RTL))
	python3 revd/design.py $(REVC_DIR)/design.json $(REVD_DIR)/design.json revd/config.mk $(REVD_RTL) $(REVD_SDC)
	touch $@

$(REVD_RTL): $(REVD_DIR)/sources.done

# LINT
revd-lint: private RTL = $(REVD_RTL)
revd-lint: $(REVD_DIR)/sources.done
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME --top-module cfb $(CELL_MODELS) $(SRAM_MODEL) $(REVD_RTL)
	$(lint_run)

# SYNTHESIS
# Revision D's RTL, synthesized as the base is against the project's constraints.
$(REVD_SYNTH_DIR)/inputs.sha: $(REVD_DIR)/sources.done $(SRAM_LIB) $(SRAM_LEF) FORCE
	$(call stamp,$@,$(REVD_RTL) $(REVD_SDC) $(SYNTH_SCRIPT) $(TOOLS_DIR)/tools.mk $(CELL_LIB),lanes=$(REVD_LANES) $$($(SYNTH) --version))

$(REVD_NETLIST): private RTL = $(REVD_RTL)
$(REVD_NETLIST): private SDC = $(REVD_SDC)
$(REVD_NETLIST): $(REVD_SYNTH_DIR)/inputs.sha
	rm -rf $(@D)/stages $@
	$(call synth_run,$(REVD_LANES),$(@D))

revd-synth: $(REVD_NETLIST)

# KEEP COST
# Cells and area at synthesis of revision D, of revision C's patched RTL synthesized alike,
# and of the base, memories included.
revd-keep-cost: $(REVD_NETLIST) $(REVC_DIR)/synth/cfb.v $(BUILD)/synth/lanes3/cfb.v
	@for netlist in $^; do \
		printf '%-32s %s\n' $$netlist "$$(grep -E ' cells$$' $$(dirname $$netlist)/cells.txt)"; \
	done

# SIMULATION
# Revision C's bench (the locked bench with revision B's and revision C's patches),
# unchanged, on revision D's RTL with revision C's runs: every run must end on BENCH PASS in
# Verilator and in the simulator.
REVD_SIM = $(REVD_DIR)/sim

revd-bench: revd-bench-verilator revd-bench-simulator

revd-bench-verilator: $(foreach run,$(REVC_RUNS),$(REVD_SIM)/verilator/$(run).passed)

revd-bench-simulator: $(foreach run,$(REVC_RUNS),$(REVD_SIM)/simulator/$(run).passed)

$(REVD_SIM)/inputs.sha: $(REVD_DIR)/sources.done $(REVC_DIR)/sources.done FORCE
	$(call stamp,$@,$(REVD_RTL) $(REVC_BENCH) $(TOOLS_DIR)/tools.mk $(wildcard tests/cases/*),$$($(VERILATOR) --version) $$($(SIMULATOR) --version))

$(REVD_SIM)/verilator/Vcfb_tb: $(REVD_SIM)/inputs.sha
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal --build-jobs 4 --timescale 1ns/1ps --top-module cfb_tb -Mdir $(@D)/obj \
		$(CELL_MODELS) $(REVC_BENCH) $(REVD_RTL) > $(@D)/build.log 2>&1 || { grep '%Error' $(@D)/build.log | head -n 20; exit 1; }
	cp $(@D)/obj/Vcfb_tb $@

$(REVD_SIM)/verilator/%.passed: $(REVD_SIM)/verilator/Vcfb_tb
	rm -f $@
	$< $(call bench_args,$*) > $(@D)/$*.log 2>&1 || { grep '^BENCH' $(@D)/$*.log | head -n 5; exit 1; }
	grep '^BENCH' $(@D)/$*.log | tail -n 1 | grep -qx 'BENCH PASS'
	! grep -q 'BENCH FAIL' $(@D)/$*.log
	touch $@

$(REVD_SIM)/simulator/%.passed: private RTL = $(REVD_RTL)
$(REVD_SIM)/simulator/%.passed: private BENCH = $(REVC_BENCH)
$(REVD_SIM)/simulator/%.passed: $(REVD_SIM)/inputs.sha
	@mkdir -p $(@D)
	rm -f $@
	$(call sim_run,$(@D)/$*.log,$(call bench_args,$*))
	grep '^BENCH' $(@D)/$*.log | tail -n 1 | grep -qx 'BENCH PASS'
	! grep -q 'BENCH FAIL' $(@D)/$*.log
	touch $@

-include revd/layout.mk
-include revd/checks.mk
