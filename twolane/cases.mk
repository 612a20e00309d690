TWOLANE_CASES = $(TWOLANE_DIR)/cases
TWOLANE_SIM = $(TWOLANE_DIR)/sim

.PHONY: cases-check cases-check-bad twolane-bench twolane-bench-verilator twolane-bench-simulator

# CASE FILES
# The generator writes both lane counts into a scratch folder, which must match the
# committed cases file for file. The bad check runs the same comparison on a copy.
CASES_REFERENCE ?= tests/cases
CASES_CHECK_DIR ?= $(TWOLANE_CASES)/check

cases-check:
	rm -rf $(CASES_CHECK_DIR)
	mkdir -p $(CASES_CHECK_DIR)/new
	python3 model/gen_cases.py --lanes 3 --output $(CASES_CHECK_DIR)/new > $(CASES_CHECK_DIR)/generate.log
	python3 model/gen_cases.py --lanes 2 --output $(CASES_CHECK_DIR)/new >> $(CASES_CHECK_DIR)/generate.log
	test $$(ls $(CASES_CHECK_DIR)/new | grep -c '^lanes2_') -eq 30
	@if diff -rq -x '*.mk' $(CASES_REFERENCE) $(CASES_CHECK_DIR)/new > $(CASES_CHECK_DIR)/diff.log; then \
		echo "cases-check: PASS, $$(ls $(CASES_CHECK_DIR)/new | wc -l) case files of $(CASES_REFERENCE) match the generator at 3 and 2 lanes"; \
	else \
		cat $(CASES_CHECK_DIR)/diff.log; \
		echo "cases-check: FAIL, $$(wc -l < $(CASES_CHECK_DIR)/diff.log) difference(s) between $(CASES_REFERENCE) and the generator"; \
		exit 1; \
	fi

CASES_BAD_DIR = $(TWOLANE_CASES)/bad

cases-check-bad:
	rm -rf $(CASES_BAD_DIR)
	mkdir -p $(CASES_BAD_DIR)
	cp -r tests/cases $(CASES_BAD_DIR)/cases
	sed -i '3s/^./f/' $(CASES_BAD_DIR)/cases/revb_workload.stim
	! cmp -s tests/cases/revb_workload.stim $(CASES_BAD_DIR)/cases/revb_workload.stim
	! $(MAKE) --no-print-directory cases-check CASES_REFERENCE=$(CASES_BAD_DIR)/cases \
		CASES_CHECK_DIR=$(CASES_BAD_DIR)/check > $(CASES_BAD_DIR)/make.log 2>&1
	grep -x 'Files $(CASES_BAD_DIR)/cases/revb_workload.stim and $(CASES_BAD_DIR)/check/new/revb_workload.stim differ' \
		$(CASES_BAD_DIR)/make.log
	grep -x 'cases-check: FAIL, 1 difference(s) between $(CASES_BAD_DIR)/cases and the generator' \
		$(CASES_BAD_DIR)/make.log

# BENCH
# The locked revision B bench on the two-lane RTL, one run for each entry of the design's
# bench plusargs. The list is read from the built design file, so the runs are made in a
# second make once the sources exist.
TWOLANE_RUNS = $(shell python3 -c "import json, sys; print(' '.join(p.replace('+', '').replace('=', '-').replace(' ', '.') for p in json.load(open(sys.argv[1]))['bench']['plusargs']))" $(TWOLANE_DIR)/design.json 2>/dev/null)

twolane-bench: twolane-bench-verilator twolane-bench-simulator

twolane-bench-verilator twolane-bench-simulator: $(TWOLANE_DIR)/sources.done $(REVB_DIR)/sources.done
	$(MAKE) --no-print-directory $@-runs

.PHONY: twolane-bench-verilator-runs twolane-bench-simulator-runs

twolane-bench-verilator-runs: $(foreach run,$(TWOLANE_RUNS),$(TWOLANE_SIM)/verilator/$(run).passed)
	test -n "$(TWOLANE_RUNS)"
	grep -h '^FIGURE' $(TWOLANE_SIM)/verilator/test-workload.case-lanes2_workload.log

twolane-bench-simulator-runs: $(foreach run,$(TWOLANE_RUNS),$(TWOLANE_SIM)/simulator/$(run).passed)
	test -n "$(TWOLANE_RUNS)"
	grep -h '^FIGURE' $(TWOLANE_SIM)/simulator/test-workload.case-lanes2_workload.log

$(TWOLANE_SIM)/inputs.sha: $(TWOLANE_DIR)/sources.done $(REVB_DIR)/sources.done FORCE
	$(call stamp,$@,$(TWOLANE_RTL) $(REVB_BENCH) $(TOOLS_DIR)/tools.mk $(wildcard tests/cases/lanes2_*),$$($(VERILATOR) --version) $$($(SIMULATOR) --version))

$(TWOLANE_SIM)/verilator/Vcfb_tb: $(TWOLANE_SIM)/inputs.sha
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --assert -Wno-fatal --build-jobs 4 --timescale 1ns/1ps --top-module cfb_tb -Mdir $(@D)/obj \
		$(CELL_MODELS) $(REVB_BENCH) $(TWOLANE_RTL) > $(@D)/build.log 2>&1
	cp $(@D)/obj/Vcfb_tb $@

$(TWOLANE_SIM)/verilator/%.passed: $(TWOLANE_SIM)/verilator/Vcfb_tb
	rm -f $@
	$< $(call bench_args,$*) > $(@D)/$*.log 2>&1
	grep '^BENCH' $(@D)/$*.log | tail -n 1 | grep -qx 'BENCH PASS'
	! grep -q 'BENCH FAIL\|Assertion failed\|clock gate is shut' $(@D)/$*.log
	$(if $(findstring test-workload,$*),grep -qx 'FIGURE lane_cycles 194' $(@D)/$*.log)
	touch $@

$(TWOLANE_SIM)/simulator/%.passed: private RTL = $(TWOLANE_RTL)
$(TWOLANE_SIM)/simulator/%.passed: private BENCH = $(REVB_BENCH)
$(TWOLANE_SIM)/simulator/%.passed: $(TWOLANE_SIM)/inputs.sha
	@mkdir -p $(@D)
	rm -f $@
	$(call sim_run,$(@D)/$*.log,$(call bench_args,$*))
	grep '^BENCH' $(@D)/$*.log | tail -n 1 | grep -qx 'BENCH PASS'
	! grep -q 'BENCH FAIL\|clock gate is shut' $(@D)/$*.log
	$(if $(findstring test-workload,$*),grep -qx 'FIGURE lane_cycles 194' $(@D)/$*.log)
	touch $@
