# LOCKSTEP
# The low-power revision's lockstep bench at two lanes: the derivative against revision B,
# both renamed into a folder of their own, with revision B's top given the derivative's
# LANES default. The runs are those of the derivative's design.json, read once its sources
# are made.
TWOLANE_LOCKSTEP_DIR = $(TWOLANE_DIR)/lockstep
TWOLANE_LOCKSTEP_BENCH = twolane/tb/cfb_lockstep.sv
TWOLANE_LOCKSTEP_INPUTS = $(TWOLANE_RTL) $(REVB_RTL) $(REVB_BENCH) $(TWOLANE_LOCKSTEP_BENCH) twolane/checks.mk
TWOLANE_LOCKSTEP_RUNS ?=
TWOLANE_LOCKSTEP_CASES = $(sort $(wildcard tests/cases/lanes2_*))

twolane_runs = python3 -c "import json, sys; print(' '.join(p.replace('+', '').replace('=', '-').replace(' ', '.') \
	for p in json.load(open(sys.argv[1]))['bench']['plusargs']))" $(TWOLANE_DIR)/design.json

.PHONY: twolane-lockstep twolane-lockstep-runs twolane-lockstep-bad twolane-gate-assert twolane-gate-assert-bad \
	twolane-sram-check twolane-sram-check-bad

# $(call twolane_lockstep_build,DIR,TEST_RTL) renames both copies into DIR and builds the bench.
define twolane_lockstep_build
	rm -rf $(1)/test $(1)/reference $(1)/obj $(1)/Vcfb_tb
	mkdir -p $(1)/test $(1)/reference
	sed -n 's/^module *\([A-Za-z0-9_]*\).*/s|\\<\1\\>|reference_\1|g/p' $(REVB_RTL) > $(1)/reference.sed
	for file in $(REVB_RTL); do sed -f $(1)/reference.sed $$file > $(1)/reference/$$(basename $$file) || exit 1; done
	sed -i 's/^\(    parameter LANES *= *\)3$$/\1$(TWOLANE_LANES)/' $(1)/reference/cfb.v
	for file in $(2); do sed 's/^module *cfb\>/module twolane_cfb/' $$file > $(1)/test/$$(basename $$file) || exit 1; done
	test $$(ls $(1)/test/*.v | wc -l) -eq $(words $(2))
	grep -q '^module reference_cfb\>' $(1)/reference/cfb.v
	grep -q '^module twolane_cfb\>' $(1)/test/cfb.v
	grep -qx '    parameter LANES = $(TWOLANE_LANES)' $(1)/reference/cfb.v
	grep -qx '    parameter LANES = $(TWOLANE_LANES)' $(1)/test/cfb.v
	$(VERILATOR) --binary --timing -Wno-fatal --build-jobs 4 --timescale 1ns/1ps --top-module cfb_tb -Mdir $(1)/obj \
		$(CELL_MODELS) $(REVB_BENCH) $(TWOLANE_LOCKSTEP_BENCH) $(1)/test/*.v $(1)/reference/*.v > $(1)/build.log 2>&1 \
		|| { grep '%Error' $(1)/build.log | head -n 20; exit 1; }
	cp $(1)/obj/Vcfb_tb $(1)/Vcfb_tb
endef

$(TWOLANE_LOCKSTEP_DIR)/inputs.sha: $(TWOLANE_DIR)/sources.done $(REVB_DIR)/sources.done FORCE
	$(call stamp,$@,$(TWOLANE_LOCKSTEP_INPUTS),lanes=$(TWOLANE_LANES) $$($(VERILATOR) --version))

$(TWOLANE_LOCKSTEP_DIR)/cases.sha: FORCE
	$(call stamp,$@,$(TWOLANE_LOCKSTEP_CASES),)

$(TWOLANE_LOCKSTEP_DIR)/Vcfb_tb: $(TWOLANE_LOCKSTEP_DIR)/inputs.sha
	$(call twolane_lockstep_build,$(@D),$(TWOLANE_RTL))

$(TWOLANE_LOCKSTEP_DIR)/%.passed: $(TWOLANE_LOCKSTEP_DIR)/Vcfb_tb $(TWOLANE_LOCKSTEP_DIR)/cases.sha
	rm -f $@
	$< $(call bench_args,$*) > $(@D)/$*.log 2>&1 || { grep '^LOCKSTEP\|^BENCH\|%Error' $(@D)/$*.log | head -n 5; exit 1; }
	grep '^BENCH' $(@D)/$*.log | tail -n 1 | grep -qx 'BENCH PASS'
	! grep -q 'BENCH FAIL\|LOCKSTEP FAIL' $(@D)/$*.log
	grep -q '^LOCKSTEP PASS' $(@D)/$*.log
	touch $@

twolane-lockstep: $(TWOLANE_DIR)/sources.done $(REVB_DIR)/sources.done
	$(MAKE) --no-print-directory twolane-lockstep-runs TWOLANE_LOCKSTEP_RUNS="$$($(twolane_runs))"

twolane-lockstep-runs: $(foreach run,$(TWOLANE_LOCKSTEP_RUNS),$(TWOLANE_LOCKSTEP_DIR)/$(run).passed)
	@test $(words $(TWOLANE_LOCKSTEP_RUNS)) -gt 0 || { echo "no lockstep runs: use make twolane-lockstep"; exit 1; }
	@test "$(TWOLANE_LOCKSTEP_RUNS)" = "$$($(twolane_runs))" \
		|| { echo "the lockstep runs are not those of $(TWOLANE_DIR)/design.json"; exit 1; }
	@for run in $(TWOLANE_LOCKSTEP_RUNS); do \
		test -f $(TWOLANE_LOCKSTEP_DIR)/$$run.passed || { echo "$$run did not run"; exit 1; }; \
		echo "$$run: $$(grep '^LOCKSTEP PASS' $(TWOLANE_LOCKSTEP_DIR)/$$run.log)"; \
	done

# The check must stop on a copy of the derivative whose lane 0 state memory takes its
# write data a cycle late.
TWOLANE_LOCKSTEP_BAD_DIR = $(TWOLANE_LOCKSTEP_DIR)/bad
TWOLANE_LOCKSTEP_BAD_RUN = test-workload.case-lanes2_workload
TWOLANE_LOCKSTEP_BAD_RTL = $(addprefix $(TWOLANE_LOCKSTEP_BAD_DIR)/rtl/,$(notdir $(TWOLANE_RTL)))

$(TWOLANE_LOCKSTEP_BAD_DIR)/inputs.sha: $(TWOLANE_DIR)/sources.done $(REVB_DIR)/sources.done FORCE
	$(call stamp,$@,$(TWOLANE_LOCKSTEP_INPUTS),lanes=$(TWOLANE_LANES) late write data $$($(VERILATOR) --version))

$(TWOLANE_LOCKSTEP_BAD_DIR)/Vcfb_tb: $(TWOLANE_LOCKSTEP_BAD_DIR)/inputs.sha
	rm -rf $(@D)/rtl
	mkdir -p $(@D)/rtl
	cp $(TWOLANE_RTL) $(@D)/rtl/
	sed -i -e '/^ *cfb_sram u_state_i (/i\    reg [31:0] state_data_late;' \
		-e '/^ *cfb_sram u_state_i (/i\    always @(posedge clk) state_data_late <= state_data_i;' \
		-e '/^ *cfb_sram u_state_i (/,/);/s/(state_data_i)/(state_data_late)/' $(@D)/rtl/cfb_lane.v
	test $$(grep -c 'state_data_late' $(@D)/rtl/cfb_lane.v) -eq 3
	$(call twolane_lockstep_build,$(@D),$(TWOLANE_LOCKSTEP_BAD_RTL))

twolane-lockstep-bad: $(TWOLANE_LOCKSTEP_BAD_DIR)/Vcfb_tb $(TWOLANE_LOCKSTEP_DIR)/cases.sha
	! $< $(call bench_args,$(TWOLANE_LOCKSTEP_BAD_RUN)) > $(TWOLANE_LOCKSTEP_BAD_DIR)/$(TWOLANE_LOCKSTEP_BAD_RUN).log 2>&1
	grep -m 1 '^LOCKSTEP FAIL' $(TWOLANE_LOCKSTEP_BAD_DIR)/$(TWOLANE_LOCKSTEP_BAD_RUN).log
	grep -m 1 '^LOCKSTEP FAIL' $(TWOLANE_LOCKSTEP_BAD_DIR)/$(TWOLANE_LOCKSTEP_BAD_RUN).log | grep -q 'u_lane\[0\]\.u_state_i\.din0 differs'
	! grep -qx 'BENCH PASS' $(TWOLANE_LOCKSTEP_BAD_DIR)/$(TWOLANE_LOCKSTEP_BAD_RUN).log

# CLOCK GATE ASSERTION
# The wrapper's select assertion in the simulator on the two-lane workload: quiet on the
# derivative, and stopping the bench on a copy whose port 0 gate takes a registered
# look-ahead of the select that resets to 0.
TWOLANE_ASSERT_DIR = $(TWOLANE_DIR)/checks/assert
TWOLANE_ASSERT_BAD_DIR = $(TWOLANE_DIR)/checks/assert_bad
TWOLANE_ASSERT_ARGS = +test=workload +case=lanes2_workload +period_ns=13.333

twolane-gate-assert: private RTL = $(TWOLANE_RTL)
twolane-gate-assert: private BENCH = $(REVB_BENCH)
twolane-gate-assert: $(TWOLANE_DIR)/sources.done $(REVB_DIR)/sources.done
	rm -rf $(TWOLANE_ASSERT_DIR)
	mkdir -p $(TWOLANE_ASSERT_DIR)
	$(call sim_run,$(TWOLANE_ASSERT_DIR)/run.log,$(TWOLANE_ASSERT_ARGS))
	grep '^BENCH' $(TWOLANE_ASSERT_DIR)/run.log | tail -n 1 | grep -qx 'BENCH PASS'
	! grep -q 'BENCH FAIL\|clock gate is shut' $(TWOLANE_ASSERT_DIR)/run.log

twolane-gate-assert-bad: private RTL = $(addprefix $(TWOLANE_ASSERT_BAD_DIR)/,$(notdir $(TWOLANE_RTL)))
twolane-gate-assert-bad: private BENCH = $(REVB_BENCH)
twolane-gate-assert-bad: $(TWOLANE_DIR)/sources.done $(REVB_DIR)/sources.done
	rm -rf $(TWOLANE_ASSERT_BAD_DIR)
	mkdir -p $(TWOLANE_ASSERT_BAD_DIR)
	cp $(TWOLANE_RTL) $(TWOLANE_ASSERT_BAD_DIR)/
	sed -i 's/^    wire clock0_enable = enable;/    reg clock0_enable = 1'"'"'b0;\n    always @(posedge clk) clock0_enable <= enable;/' \
		$(TWOLANE_ASSERT_BAD_DIR)/cfb_sram.v
	! cmp -s $(TWOLANE_RTL_DIR)/cfb_sram.v $(TWOLANE_ASSERT_BAD_DIR)/cfb_sram.v
	! $(call sim_run,$(TWOLANE_ASSERT_BAD_DIR)/run.log,$(TWOLANE_ASSERT_ARGS))
	grep -m 1 'clock gate is shut' $(TWOLANE_ASSERT_BAD_DIR)/run.log
	! grep -qx 'BENCH PASS' $(TWOLANE_ASSERT_BAD_DIR)/run.log

# MEMORY WRAPPER CHECK
# The low-power revision's unit bench holds nothing lane-specific and runs unchanged on the
# derivative's copy of the wrapper.
TWOLANE_SRAM_BENCH = lp/tb/cfb_sram_tb.sv
TWOLANE_SRAM_RTL = $(TWOLANE_RTL_DIR)/cfb_sram.v
TWOLANE_SRAM_UNITS = $(filter-out %/cfb_sram.v,$(TWOLANE_RTL))
TWOLANE_SRAM_DIR = $(TWOLANE_DIR)/sram
TWOLANE_SRAM_BAD_DIR = $(TWOLANE_SRAM_DIR)/bad

# $(call twolane_sram_sim,WRAPPER,LOG)
twolane_sram_sim = $(check_sim) $(SRAM_MODEL) $(1) $(addprefix -v ,$(TWOLANE_SRAM_UNITS)) $(TWOLANE_SRAM_BENCH) > $(2) 2>&1

twolane-sram-check: $(TWOLANE_SRAM_RTL)
	@mkdir -p $(TWOLANE_SRAM_DIR)
	$(call twolane_sram_sim,$<,$(TWOLANE_SRAM_DIR)/sram.log) || { grep '^SRAM' $(TWOLANE_SRAM_DIR)/sram.log | head -n 25; false; }
	grep '^SRAM' $(TWOLANE_SRAM_DIR)/sram.log
	grep '^SRAM' $(TWOLANE_SRAM_DIR)/sram.log | tail -n 1 | grep -qx 'SRAM PASS'

# The bench must fail on a copy whose port 0 gate opens a cycle late.
twolane-sram-check-bad: $(TWOLANE_SRAM_RTL)
	rm -rf $(TWOLANE_SRAM_BAD_DIR)
	mkdir -p $(TWOLANE_SRAM_BAD_DIR)
	sed 's/^\( *\)wire *clock0_enable *= *enable;/\1reg clock0_enable = 0;\n\1always @(posedge clk) clock0_enable <= enable;/' \
		$< > $(TWOLANE_SRAM_BAD_DIR)/cfb_sram.v
	grep -q '^ *always @(posedge clk) clock0_enable <= enable;' $(TWOLANE_SRAM_BAD_DIR)/cfb_sram.v
	! $(call twolane_sram_sim,$(TWOLANE_SRAM_BAD_DIR)/cfb_sram.v,$(TWOLANE_SRAM_BAD_DIR)/sram.log)
	grep '^SRAM' $(TWOLANE_SRAM_BAD_DIR)/sram.log | tail -n 1 | grep '^SRAM FAIL'
	grep -m 1 '^SRAM FAIL.*clk0 rose 0 times with enable 1' $(TWOLANE_SRAM_BAD_DIR)/sram.log

# POWER BREAKDOWN
# The sign-off power breakdown at seven memories and two lanes. It must stop on the
# low-power revision's three-lane sign-off run.
TWOLANE_POWER_BREAKDOWN = scripts/power_breakdown.py --lanes 2
TWOLANE_POWER_BAD_DIR = $(TWOLANE_DIR)/checks/power_bad

.PHONY: twolane-power-breakdown-bad

twolane-power-breakdown-bad: scripts/power_breakdown.py
	test -f $(BUILD)/signoff-lp/report.json
	mkdir -p $(TWOLANE_POWER_BAD_DIR)
	! python3 $(TWOLANE_POWER_BREAKDOWN) $(BUILD)/signoff-lp > $(TWOLANE_POWER_BAD_DIR)/lp.log 2>&1
	grep -x 'FAIL: lanes u_lane\[0\], u_lane\[1\], u_lane\[2\] in the instance table, not lanes 0 to 1' $(TWOLANE_POWER_BAD_DIR)/lp.log

# MULTIPLIER SURVIVOR
# Sign-off's mutant draw on the derivative left one survivor: bit 2 of the doubled multiple
# in one partial-product row of lane 0's imaginary product stuck at 0, which the bench runs
# leave below their rounding. The lane multiplier's unit check must catch that fault in each
# of the sixteen imaginary rows.
TWOLANE_SURVIVOR_DIR = $(TWOLANE_DIR)/checks/cmul_survivor

.PHONY: twolane-cmul-survivor

twolane-cmul-survivor: rtl/cfb_cmul.v $(CMUL_BENCH)
	rm -rf $(TWOLANE_SURVIVOR_DIR)
	mkdir -p $(TWOLANE_SURVIVOR_DIR)
	sed -e '/^    function \[34:0\] neg_row;/i\    function [34:0] booth_row_cut;\n        input [17:0] data;\n        input        one;\n        input        two;\n        input        neg;\n        input [2:0]  position;\n        reg   [19:0] multiple;\n        reg   [19:0] selected;\n        begin\n            multiple = one ? {{2{data[17]}}, data} : two ? ({data[17], data, 1'"'"'b0} \& 20'"'"'hffffb) : 20'"'"'d0;\n            selected = multiple ^ {20{neg}};\n            booth_row_cut = {15'"'"'d0, ~selected[19], selected[18:0]} << (2 * position);\n        end\n    endfunction\n' \
		rtl/cfb_cmul.v > $(TWOLANE_SURVIVOR_DIR)/template.v
	grep -q 'function \[34:0\] booth_row_cut;' $(TWOLANE_SURVIVOR_DIR)/template.v
	for row in $$(seq 0 15); do \
		if [ $$row -lt 8 ]; then index=$$row; line='imag_rows\[row\]     = booth_row(x_i'; \
		else index=$$((row - 8)); line='imag_rows\[row + 8\] = booth_row(x_q'; fi; \
		sed "s/^\( *\)\($$line\)\(.*\)$$/\1\2\3\n\1if (row == $$index) \2\3/; s/if (row == $$index) \(imag_rows\[[^]]*\] *= *\)booth_row(/if (row == $$index) \1booth_row_cut(/" \
			$(TWOLANE_SURVIVOR_DIR)/template.v > $(TWOLANE_SURVIVOR_DIR)/row$$row.v || exit 1; \
		test $$(grep -c 'booth_row_cut(x_' $(TWOLANE_SURVIVOR_DIR)/row$$row.v) -eq 1 || { echo "row $$row: no mutant"; exit 1; }; \
		! $(MAKE) --no-print-directory cmul_check CMUL_RTL=$(TWOLANE_SURVIVOR_DIR)/row$$row.v \
			CMUL_LOG=$(TWOLANE_SURVIVOR_DIR)/row$$row.log > $(TWOLANE_SURVIVOR_DIR)/row$$row.make.log 2>&1 || \
			{ echo "row $$row: the unit check passed the mutant"; exit 1; }; \
		grep -qx 'CMUL FAIL' $(TWOLANE_SURVIVOR_DIR)/row$$row.log || { echo "row $$row: no CMUL FAIL"; exit 1; }; \
		echo "row $$row: $$(grep -m 1 -o '[0-9]* mismatches' $(TWOLANE_SURVIVOR_DIR)/row$$row.log) in the unit check"; \
	done

# GATE COPY MERGE
# The equivalence proofs of the final netlists (tools/equiv.sh) merge each lane stage gate's
# copies back into the gate, after scripts/merge_gate_copies.py has shown that each copy's
# enable, test enable and clock come from the gate's own drivers. On a copy of the two-lane
# final netlist in which the first copy's enable is taken from scan_mode, the merge must stop.
TWOLANE_MERGE_BAD_DIR = $(BUILD)/checks/twolane/gate-merge-bad

.PHONY: twolane-gate-merge-bad

twolane-gate-merge-bad: $(TWOLANE_FLOW_DIR)/final.v
	@mkdir -p $(TWOLANE_MERGE_BAD_DIR)
	perl -0pe 's/(_leaf1 +\(\.GATE\()[^)]*\)/$${1}scan_mode)/' $< > $(TWOLANE_MERGE_BAD_DIR)/final_bad.v
	! cmp -s $< $(TWOLANE_MERGE_BAD_DIR)/final_bad.v
	python3 scripts/merge_gate_copies.py $< $(TWOLANE_MERGE_BAD_DIR)/final_merged.v
	! python3 scripts/merge_gate_copies.py $(TWOLANE_MERGE_BAD_DIR)/final_bad.v $(TWOLANE_MERGE_BAD_DIR)/final_bad_merged.v \
		> $(TWOLANE_MERGE_BAD_DIR)/merge.log 2>&1
	grep -q 'has GATE from' $(TWOLANE_MERGE_BAD_DIR)/merge.log
	cat $(TWOLANE_MERGE_BAD_DIR)/merge.log
