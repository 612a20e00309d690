# LOCKSTEP
# The bench runs on a wrapper that holds the revision and revision B, driven alike, and
# stops at the first difference at a pin or a memory access. Both copies use the same
# module names, so each is renamed in a folder of its own: every module of revision B
# takes the prefix reference_, and the revision's top becomes lp_cfb. Kit cells and the
# memory model keep their names and serve both. Revision B can stand in as the revision
# with
#   make lp-lockstep LP_RTL_FILES='$(REVB_RTL)'
LP_RTL_FILES ?= $(or $(LP_RTL),$(wildcard $(BUILD)/lp/rtl/*.v))
LP_LOCKSTEP_DIR = $(BUILD)/lp/lockstep
LP_LOCKSTEP_BENCH = lp/tb/cfb_lockstep.sv
LP_LOCKSTEP_RUNS ?= $(REVB_RUNS)
LP_LOCKSTEP_INPUTS = $(LP_RTL_FILES) $(REVB_RTL) $(REVB_BENCH) $(LP_LOCKSTEP_BENCH) lp/checks.mk

.PHONY: lp-lockstep lp-lockstep-bad lp-sram-check lp-sram-check-bad

define lp_rtl_present
	@test -n "$(strip $(LP_RTL_FILES))" || { echo "LP_RTL_FILES is empty: run make lp-sources first"; exit 1; }
endef

# $(call lp_lockstep_build,DIR,TEST_RTL) renames both copies into DIR and builds the bench.
define lp_lockstep_build
	rm -rf $(1)/test $(1)/reference $(1)/obj $(1)/Vcfb_tb
	mkdir -p $(1)/test $(1)/reference
	sed -n 's/^module *\([A-Za-z0-9_]*\).*/s|\\<\1\\>|reference_\1|g/p' $(REVB_RTL) > $(1)/reference.sed
	for file in $(REVB_RTL); do sed -f $(1)/reference.sed $$file > $(1)/reference/$$(basename $$file) || exit 1; done
	for file in $(2); do sed 's/^module *cfb\>/module lp_cfb/' $$file > $(1)/test/$$(basename $$file) || exit 1; done
	test $$(ls $(1)/test/*.v | wc -l) -eq $(words $(2))
	grep -q '^module reference_cfb\>' $(1)/reference/*.v
	grep -q '^module lp_cfb\>' $(1)/test/*.v
	$(VERILATOR) --binary --timing -Wno-fatal --build-jobs 4 --timescale 1ns/1ps --top-module cfb_tb -Mdir $(1)/obj \
		$(CELL_MODELS) $(REVB_BENCH) $(LP_LOCKSTEP_BENCH) $(1)/test/*.v $(1)/reference/*.v > $(1)/build.log 2>&1 \
		|| { grep '%Error' $(1)/build.log | head -n 20; exit 1; }
	cp $(1)/obj/Vcfb_tb $(1)/Vcfb_tb
endef

$(LP_LOCKSTEP_DIR)/inputs.sha: $(REVB_DIR)/sources.done $(LP_RTL_FILES) FORCE
	$(lp_rtl_present)
	$(call stamp,$@,$(LP_LOCKSTEP_INPUTS),$$($(VERILATOR) --version))

$(LP_LOCKSTEP_DIR)/Vcfb_tb: $(LP_LOCKSTEP_DIR)/inputs.sha
	$(call lp_lockstep_build,$(@D),$(LP_RTL_FILES))

$(LP_LOCKSTEP_DIR)/%.passed: $(LP_LOCKSTEP_DIR)/Vcfb_tb
	rm -f $@
	$< $(call bench_args,$*) > $(@D)/$*.log 2>&1 || { grep '^LOCKSTEP\|^BENCH\|%Error' $(@D)/$*.log | head -n 5; exit 1; }
	grep '^BENCH' $(@D)/$*.log | tail -n 1 | grep -qx 'BENCH PASS'
	! grep -q 'BENCH FAIL\|LOCKSTEP FAIL' $(@D)/$*.log
	grep -q '^LOCKSTEP PASS' $(@D)/$*.log
	touch $@

# Every run of revision B's list must have passed, also when this file is read before
# the list is set.
lp-lockstep: $(foreach run,$(LP_LOCKSTEP_RUNS),$(LP_LOCKSTEP_DIR)/$(run).passed)
	@test $(words $(LP_LOCKSTEP_RUNS)) -gt 0
	@test "$(LP_LOCKSTEP_RUNS)" = "$$(python3 -c "import json; print(' '.join(p.replace('+', '').replace('=', '-').replace(' ', '.') \
		for p in json.load(open('$(REVB_DIR)/design.json'))['bench']['plusargs']))")" \
		|| { echo "the lockstep runs are not those of $(REVB_DIR)/design.json"; exit 1; }
	@for run in $(LP_LOCKSTEP_RUNS); do \
		test -f $(LP_LOCKSTEP_DIR)/$$run.passed || { echo "$$run did not run"; exit 1; }; \
		echo "$$run: $$(grep '^LOCKSTEP PASS' $(LP_LOCKSTEP_DIR)/$$run.log)"; \
	done

# The same check must stop on a copy of the revision whose lane 0 state memory takes
# its write data a cycle late, as a stage register behind a late gate would give it.
LP_LOCKSTEP_BAD_DIR = $(LP_LOCKSTEP_DIR)/bad
LP_LOCKSTEP_BAD_RUN = test-workload
LP_LOCKSTEP_BAD_RTL = $(addprefix $(LP_LOCKSTEP_BAD_DIR)/rtl/,$(notdir $(LP_RTL_FILES)))

$(LP_LOCKSTEP_BAD_DIR)/inputs.sha: $(REVB_DIR)/sources.done $(LP_RTL_FILES) FORCE
	$(lp_rtl_present)
	$(call stamp,$@,$(LP_LOCKSTEP_INPUTS),late write data $$($(VERILATOR) --version))

$(LP_LOCKSTEP_BAD_DIR)/Vcfb_tb: $(LP_LOCKSTEP_BAD_DIR)/inputs.sha
	rm -rf $(@D)/rtl
	mkdir -p $(@D)/rtl
	cp $(LP_RTL_FILES) $(@D)/rtl/
	sed -i -e '/^ *cfb_sram u_state_i (/i\    reg [31:0] state_data_late;' \
		-e '/^ *cfb_sram u_state_i (/i\    always @(posedge clk) state_data_late <= state_data_i;' \
		-e '/^ *cfb_sram u_state_i (/,/);/s/(state_data_i)/(state_data_late)/' $(@D)/rtl/cfb_lane.v
	test $$(grep -c 'state_data_late' $(@D)/rtl/cfb_lane.v) -eq 3
	$(call lp_lockstep_build,$(@D),$(LP_LOCKSTEP_BAD_RTL))

lp-lockstep-bad: $(LP_LOCKSTEP_BAD_DIR)/Vcfb_tb
	! $< $(call bench_args,$(LP_LOCKSTEP_BAD_RUN)) > $(LP_LOCKSTEP_BAD_DIR)/$(LP_LOCKSTEP_BAD_RUN).log 2>&1
	grep -m 1 '^LOCKSTEP FAIL' $(LP_LOCKSTEP_BAD_DIR)/$(LP_LOCKSTEP_BAD_RUN).log
	grep -m 1 '^LOCKSTEP FAIL' $(LP_LOCKSTEP_BAD_DIR)/$(LP_LOCKSTEP_BAD_RUN).log | grep -q 'u_state_i\.din0 differs'
	! grep -qx 'BENCH PASS' $(LP_LOCKSTEP_BAD_DIR)/$(LP_LOCKSTEP_BAD_RUN).log

# MEMORY WRAPPER CHECK
# The unit bench drives selects, writes, reads and scan shift into the revision's wrapper
# and the memory model, four-state in the simulator, and checks every read at the
# wrapper's latency and every pulse of the macro's two clocks. The other units go in as
# libraries, so that the wrapper takes the clock gate it instantiates and the bench stays
# the only top.
LP_SRAM_BENCH = lp/tb/cfb_sram_tb.sv
LP_SRAM_RTL ?= $(BUILD)/lp/rtl/cfb_sram.v
LP_SRAM_UNITS ?= $(filter-out %/cfb_sram.v,$(LP_RTL_FILES))
LP_SRAM_DIR = $(BUILD)/lp/sram

# $(call lp_sram_sim,WRAPPER,LOG)
lp_sram_sim = $(check_sim) $(SRAM_MODEL) $(1) $(addprefix -v ,$(LP_SRAM_UNITS)) $(LP_SRAM_BENCH) > $(2) 2>&1

lp-sram-check: $(LP_SRAM_RTL)
	@mkdir -p $(LP_SRAM_DIR)
	$(call lp_sram_sim,$<,$(LP_SRAM_DIR)/sram.log) || { grep '^SRAM' $(LP_SRAM_DIR)/sram.log | head -n 25; false; }
	grep '^SRAM' $(LP_SRAM_DIR)/sram.log
	grep '^SRAM' $(LP_SRAM_DIR)/sram.log | tail -n 1 | grep -qx 'SRAM PASS'

# The same bench must fail on a copy whose port 0 gate takes a flop that starts at 0 and
# loads the select, so that the gate opens a cycle late.
LP_SRAM_BAD_DIR = $(LP_SRAM_DIR)/bad

lp-sram-check-bad: $(LP_SRAM_RTL)
	rm -rf $(LP_SRAM_BAD_DIR)
	mkdir -p $(LP_SRAM_BAD_DIR)
	sed 's/^\( *\)wire *clock0_enable *= *enable;/\1reg clock0_enable = 0;\n\1always @(posedge clk) clock0_enable <= enable;/' \
		$< > $(LP_SRAM_BAD_DIR)/cfb_sram.v
	grep -q '^ *always @(posedge clk) clock0_enable <= enable;' $(LP_SRAM_BAD_DIR)/cfb_sram.v
	! $(call lp_sram_sim,$(LP_SRAM_BAD_DIR)/cfb_sram.v,$(LP_SRAM_BAD_DIR)/sram.log)
	grep '^SRAM' $(LP_SRAM_BAD_DIR)/sram.log | tail -n 1 | grep '^SRAM FAIL'
	grep -m 1 '^SRAM FAIL.*clk0 rose 0 times with enable 1' $(LP_SRAM_BAD_DIR)/sram.log
