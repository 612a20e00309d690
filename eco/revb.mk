# REVISION B
# The metal change is kept as patches against the frozen RTL and bench, and is
# applied to copies in $(REVB_DIR), where the bench, lint and sign-off run.
REVB_DIR = $(BUILD)/revb
REVB_SIM = $(REVB_DIR)/sim
REVB_PATCHES = eco/revb_rtl.patch eco/revb_bench.patch
REVB_SOURCES := $(RTL) tb/cfb_tb.sv design.json $(REVB_PATCHES) eco/revb.mk eco/revb_design.py
REVB_RTL := $(addprefix $(REVB_DIR)/,$(RTL))
REVB_BENCH := $(REVB_DIR)/tb/cfb_tb.sv $(SRAM_MODEL)

# Sign-off runs of revision B, named as BENCH_RUNS are (twelve at most). The
# three base runs left out (random seeds 2 and 3, sweep_end) still run in
# revb-base-runs.
REVB_RUNS = test-workload test-delays test-errors test-saturation test-drops test-random.seed-1 \
	test-registers test-core_reset test-apb_reset test-gap test-flags test-flag_resets
revb_plusargs = +$(subst -,=,$(subst ., +,$(1)))

.PHONY: revb-sources revb-bench revb-bench-verilator revb-bench-simulator revb-base-runs revb-lint

# SOURCES
# The copies are made afresh whenever an input's content changes, and a patch
# that needs an offset or fuzz to apply stops the build.
revb-sources: $(REVB_DIR)/sources.done

$(REVB_DIR)/inputs.sha: FORCE
	$(call stamp,$@,$(REVB_SOURCES),$(REVB_RUNS))

$(REVB_DIR)/sources.done: $(REVB_DIR)/inputs.sha
	rm -f $@
	rm -rf $(REVB_DIR)/rtl $(REVB_DIR)/tb
	mkdir -p $(REVB_DIR)/tb
	cp -r rtl $(REVB_DIR)/rtl
	cp tb/cfb_tb.sv $(REVB_DIR)/tb/
	for patch in $(REVB_PATCHES); do \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(REVB_DIR) < $$patch > $(REVB_DIR)/patch.log 2>&1 \
			|| { cat $(REVB_DIR)/patch.log; exit 1; }; \
		cat $(REVB_DIR)/patch.log; \
		! grep -qi 'offset\|fuzz' $(REVB_DIR)/patch.log || exit 1; \
	done
	python3 eco/revb_design.py design.json $(REVB_DIR) $(foreach run,$(REVB_RUNS),'$(call revb_plusargs,$(run))')
	touch $@

# SIMULATION
# Every run must end on BENCH PASS, in Verilator and in the simulator, as the
# base runs do.
revb-bench: revb-bench-verilator revb-bench-simulator

revb-bench-verilator: $(foreach run,$(REVB_RUNS),$(REVB_SIM)/verilator/$(run).passed)

revb-bench-simulator: $(foreach run,$(REVB_RUNS),$(REVB_SIM)/simulator/$(run).passed)

# Every base run on the patched copy. None keeps its base outcome: the case runs
# play the revb_ copy of their case, made by the revision B model, and the
# directed runs check against the bench's own revision B model.
#   workload, delays, errors, drops, random seeds 1 to 3: frames in the abort gap
#   saturation: no gap frames, but STATUS shows the saturation flags
#   registers, core_reset, apb_reset, sweep_end: frames 28 to 31 of each turn in the abort gap
revb-base-runs: $(foreach run,$(BENCH_RUNS),$(REVB_SIM)/verilator/$(run).passed $(REVB_SIM)/simulator/$(run).passed)

$(REVB_SIM)/inputs.sha: $(REVB_DIR)/sources.done FORCE
	$(call stamp,$@,$(REVB_RTL) $(REVB_BENCH) $(TOOLS_DIR)/tools.mk $(wildcard tests/cases/*),$$($(VERILATOR) --version) $$($(SIMULATOR) --version))

$(REVB_SIM)/verilator/Vcfb_tb: $(REVB_SIM)/inputs.sha
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal --build-jobs 4 --timescale 1ns/1ps --top-module cfb_tb -Mdir $(@D)/obj \
		$(CELL_MODELS) $(REVB_BENCH) $(REVB_RTL) > $(@D)/build.log 2>&1
	cp $(@D)/obj/Vcfb_tb $@

$(REVB_SIM)/verilator/%.passed: $(REVB_SIM)/verilator/Vcfb_tb
	rm -f $@
	$< $(call bench_args,$*) > $(@D)/$*.log 2>&1
	grep '^BENCH' $(@D)/$*.log | tail -n 1 | grep -qx 'BENCH PASS'
	! grep -q 'BENCH FAIL' $(@D)/$*.log
	touch $@

$(REVB_SIM)/simulator/%.passed: private RTL = $(REVB_RTL)
$(REVB_SIM)/simulator/%.passed: private BENCH = $(REVB_BENCH)
$(REVB_SIM)/simulator/%.passed: $(REVB_SIM)/inputs.sha
	@mkdir -p $(@D)
	rm -f $@
	$(call sim_run,$(@D)/$*.log,$(call bench_args,$*))
	grep '^BENCH' $(@D)/$*.log | tail -n 1 | grep -qx 'BENCH PASS'
	! grep -q 'BENCH FAIL' $(@D)/$*.log
	touch $@

# LINT
revb-lint: private RTL = $(REVB_RTL)
revb-lint: $(REVB_DIR)/sources.done
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME --top-module cfb $(CELL_MODELS) $(SRAM_MODEL) $(REVB_RTL)
	$(lint_run)
