# REVISION C
# The drive interlock is a second metal change on revision B. Its RTL and bench are
# revision B's copies with one more patch each, applied in $(REVC_DIR).
REVC_DIR = $(BUILD)/revc
REVC_SIM = $(REVC_DIR)/sim
REVC_PATCHES = $(REVB_PATCHES) eco/revc_rtl.patch eco/revc_bench.patch
REVC_SOURCES := $(RTL) tb/cfb_tb.sv design.json $(REVC_PATCHES) eco/revc.mk eco/revb_design.py
REVC_RTL := $(addprefix $(REVC_DIR)/,$(RTL))
REVC_BENCH := $(REVC_DIR)/tb/cfb_tb.sv $(SRAM_MODEL)

# Sign-off runs of revision C, twelve at most, named as REVB_RUNS are.
REVC_RUNS = test-workload test-errors test-registers test-core_reset test-apb_reset test-flags \
	test-interlock_zero test-interlock_delay test-interlock_clear test-interlock_toggle \
	test-interlock_resets test-interlock_off

.PHONY: revc-sources revc-bench revc-bench-verilator revc-bench-simulator revc-lint

# SOURCES
revc-sources: $(REVC_DIR)/sources.done

$(REVC_DIR)/inputs.sha: FORCE
	$(call stamp,$@,$(REVC_SOURCES),$(REVC_RUNS))

$(REVC_DIR)/sources.done: $(REVC_DIR)/inputs.sha
	rm -f $@
	rm -rf $(REVC_DIR)/rtl $(REVC_DIR)/tb
	mkdir -p $(REVC_DIR)/tb
	cp -r rtl $(REVC_DIR)/rtl
	cp tb/cfb_tb.sv $(REVC_DIR)/tb/
	for patch in $(REVC_PATCHES); do \
		patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(REVC_DIR) < $$patch > $(REVC_DIR)/patch.log 2>&1 \
			|| { cat $(REVC_DIR)/patch.log; exit 1; }; \
		cat $(REVC_DIR)/patch.log; \
		! grep -qi 'offset\|fuzz' $(REVC_DIR)/patch.log || exit 1; \
	done
	python3 eco/revb_design.py design.json $(REVC_DIR) $(foreach run,$(REVC_RUNS),'$(call revb_plusargs,$(run))')
	touch $@

# SIMULATION
revc-bench: revc-bench-verilator revc-bench-simulator

revc-bench-verilator: $(foreach run,$(REVC_RUNS),$(REVC_SIM)/verilator/$(run).passed)

revc-bench-simulator: $(foreach run,$(REVC_RUNS),$(REVC_SIM)/simulator/$(run).passed)

$(REVC_SIM)/inputs.sha: $(REVC_DIR)/sources.done FORCE
	$(call stamp,$@,$(REVC_RTL) $(REVC_BENCH) $(TOOLS_DIR)/tools.mk $(wildcard tests/cases/*),$$($(VERILATOR) --version) $$($(SIMULATOR) --version))

$(REVC_SIM)/verilator/Vcfb_tb: $(REVC_SIM)/inputs.sha
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal --build-jobs 4 --timescale 1ns/1ps --top-module cfb_tb -Mdir $(@D)/obj \
		$(CELL_MODELS) $(REVC_BENCH) $(REVC_RTL) > $(@D)/build.log 2>&1
	cp $(@D)/obj/Vcfb_tb $@

$(REVC_SIM)/verilator/%.passed: $(REVC_SIM)/verilator/Vcfb_tb
	rm -f $@
	$< $(call bench_args,$*) > $(@D)/$*.log 2>&1
	grep '^BENCH' $(@D)/$*.log | tail -n 1 | grep -qx 'BENCH PASS'
	! grep -q 'BENCH FAIL' $(@D)/$*.log
	touch $@

$(REVC_SIM)/simulator/%.passed: private RTL = $(REVC_RTL)
$(REVC_SIM)/simulator/%.passed: private BENCH = $(REVC_BENCH)
$(REVC_SIM)/simulator/%.passed: $(REVC_SIM)/inputs.sha
	@mkdir -p $(@D)
	rm -f $@
	$(call sim_run,$(@D)/$*.log,$(call bench_args,$*))
	grep '^BENCH' $(@D)/$*.log | tail -n 1 | grep -qx 'BENCH PASS'
	! grep -q 'BENCH FAIL' $(@D)/$*.log
	touch $@

# LINT
revc-lint: private RTL = $(REVC_RTL)
revc-lint: $(REVC_DIR)/sources.done
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME --top-module cfb $(CELL_MODELS) $(SRAM_MODEL) $(REVC_RTL)
	$(lint_run)
