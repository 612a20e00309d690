# LOCKSTEP
# Revision C with INTERLOCK as the runs leave it against revision B, on revision B's own
# runs, in one simulation of both: revision B's modules take the prefix reference_ and
# revision C's top becomes revc_cfb. Revision B's bench drives both and judges revision
# B, and the wrapper compares every output of revision C in every cycle. Only the
# differences that the wrapper names may appear (CONFIG[31] read back, and drive frames
# held where a run wrote ones to CONFIG's reserved bits with an error set), each counted.
REVC_LOCKSTEP_DIR = $(REVC_DIR)/lockstep
REVC_LOCKSTEP_BENCH = eco/revc_lockstep.sv
REVC_LOCKSTEP_INPUTS = $(REVC_RTL) $(REVB_RTL) $(REVB_BENCH) $(REVC_LOCKSTEP_BENCH) eco/revc_checks.mk
REVC_LOCKSTEP_RUNS ?= $(REVB_RUNS)

.PHONY: revc-lockstep revc-lockstep-bad

# $(call revc_lockstep_build,DIR,TEST_RTL) renames both copies into DIR and builds the bench.
define revc_lockstep_build
	rm -rf $(1)/test $(1)/reference $(1)/obj $(1)/Vcfb_tb
	mkdir -p $(1)/test $(1)/reference
	sed -n 's/^module *\([A-Za-z0-9_]*\).*/s|\\<\1\\>|reference_\1|g/p' $(REVB_RTL) > $(1)/reference.sed
	for file in $(REVB_RTL); do sed -f $(1)/reference.sed $$file > $(1)/reference/$$(basename $$file) || exit 1; done
	for file in $(2); do sed 's/^module *cfb\>/module revc_cfb/' $$file > $(1)/test/$$(basename $$file) || exit 1; done
	test $$(ls $(1)/test/*.v | wc -l) -eq $(words $(2))
	grep -q '^module reference_cfb\>' $(1)/reference/cfb.v
	grep -q '^module revc_cfb\>' $(1)/test/cfb.v
	$(VERILATOR) --binary --timing -Wno-fatal --build-jobs 4 --timescale 1ns/1ps --top-module cfb_tb -Mdir $(1)/obj \
		$(CELL_MODELS) $(REVB_BENCH) $(REVC_LOCKSTEP_BENCH) $(1)/test/*.v $(1)/reference/*.v > $(1)/build.log 2>&1 \
		|| { grep '%Error' $(1)/build.log | head -n 20; exit 1; }
	cp $(1)/obj/Vcfb_tb $(1)/Vcfb_tb
endef

$(REVC_LOCKSTEP_DIR)/inputs.sha: $(REVB_DIR)/sources.done $(REVC_DIR)/sources.done FORCE
	$(call stamp,$@,$(REVC_LOCKSTEP_INPUTS),$$($(VERILATOR) --version))

$(REVC_LOCKSTEP_DIR)/Vcfb_tb: $(REVC_LOCKSTEP_DIR)/inputs.sha
	$(call revc_lockstep_build,$(@D),$(REVC_RTL))

$(REVC_LOCKSTEP_DIR)/%.passed: $(REVC_LOCKSTEP_DIR)/Vcfb_tb
	rm -f $@
	$< $(call bench_args,$*) > $(@D)/$*.log 2>&1 || { grep '^LOCKSTEP\|^BENCH\|%Error' $(@D)/$*.log | head -n 5; exit 1; }
	grep '^BENCH' $(@D)/$*.log | tail -n 1 | grep -qx 'BENCH PASS'
	! grep -q 'BENCH FAIL\|LOCKSTEP FAIL' $(@D)/$*.log
	grep -q '^LOCKSTEP PASS' $(@D)/$*.log
	touch $@

# Every run of revision B's list must have passed, and the counts of each run are printed.
revc-lockstep: $(foreach run,$(REVC_LOCKSTEP_RUNS),$(REVC_LOCKSTEP_DIR)/$(run).passed)
	@test $(words $(REVC_LOCKSTEP_RUNS)) -gt 0
	@test "$(REVC_LOCKSTEP_RUNS)" = "$$(python3 -c "import json; print(' '.join(p.replace('+', '').replace('=', '-').replace(' ', '.') \
		for p in json.load(open('$(REVB_DIR)/design.json'))['bench']['plusargs']))")" \
		|| { echo "the lockstep runs are not those of $(REVB_DIR)/design.json"; exit 1; }
	@for run in $(REVC_LOCKSTEP_RUNS); do \
		test -f $(REVC_LOCKSTEP_DIR)/$$run.passed || { echo "$$run did not run"; exit 1; }; \
		echo "$$run: $$(grep '^LOCKSTEP PASS' $(REVC_LOCKSTEP_DIR)/$$run.log)"; \
	done

# The check must stop on a copy of revision C whose decision gate takes the interlock
# or an error instead of both, so that an error holds frames with INTERLOCK at 0.
REVC_LOCKSTEP_BAD_DIR = $(REVC_LOCKSTEP_DIR)/bad
REVC_LOCKSTEP_BAD_RUN = test-errors
REVC_LOCKSTEP_BAD_RTL = $(addprefix $(REVC_LOCKSTEP_BAD_DIR)/rtl/,$(notdir $(REVC_RTL)))

$(REVC_LOCKSTEP_BAD_DIR)/inputs.sha: $(REVB_DIR)/sources.done $(REVC_DIR)/sources.done FORCE
	$(call stamp,$@,$(REVC_LOCKSTEP_INPUTS),decision gate or $$($(VERILATOR) --version))

$(REVC_LOCKSTEP_BAD_DIR)/Vcfb_tb: $(REVC_LOCKSTEP_BAD_DIR)/inputs.sha
	rm -rf $(@D)/rtl
	mkdir -p $(@D)/rtl
	cp $(REVC_RTL) $(@D)/rtl/
	sed -i 's/^\( *assign drive_interlock = interlock_on\) & \((|sticky_error);\)$$/\1 | \2/' $(@D)/rtl/cfb_regs.v
	grep -qx ' *assign drive_interlock = interlock_on | (|sticky_error);' $(@D)/rtl/cfb_regs.v
	$(call revc_lockstep_build,$(@D),$(REVC_LOCKSTEP_BAD_RTL))

revc-lockstep-bad: $(REVC_LOCKSTEP_BAD_DIR)/Vcfb_tb
	! $< $(call bench_args,$(REVC_LOCKSTEP_BAD_RUN)) > $(REVC_LOCKSTEP_BAD_DIR)/$(REVC_LOCKSTEP_BAD_RUN).log 2>&1
	grep -m 1 '^LOCKSTEP FAIL' $(REVC_LOCKSTEP_BAD_DIR)/$(REVC_LOCKSTEP_BAD_RUN).log
	grep -m 1 '^LOCKSTEP FAIL' $(REVC_LOCKSTEP_BAD_DIR)/$(REVC_LOCKSTEP_BAD_RUN).log \
		| grep -q 'drive frame held at .* with INTERLOCK not written 1'
	! grep -q '^LOCKSTEP PASS' $(REVC_LOCKSTEP_BAD_DIR)/$(REVC_LOCKSTEP_BAD_RUN).log

# EDGES
# Directed cases of the interlock around a release's decision cycle r: a CONFIG write of
# INTERLOCK and an APB reset whose first clk edge begins r - 3 to r + 1, and a core reset
# in r - 1 to r + 6. The bench places apb_pclk against clk itself and takes no plusargs.
REVC_EDGES_DIR = $(REVC_DIR)/edges
REVC_EDGES_BENCH = eco/revc_edges.sv $(SRAM_MODEL)
REVC_EDGES_INPUTS = $(REVC_RTL) $(REVC_EDGES_BENCH) eco/revc_checks.mk $(TOOLS_DIR)/tools.mk

.PHONY: revc-edges revc-edges-bad

# $(call revc_edges_build,DIR,RTL) builds the bench in Verilator into DIR.
define revc_edges_build
	rm -rf $(1)/obj $(1)/Vcfb_tb
	mkdir -p $(1)
	$(VERILATOR) --binary --timing -Wno-fatal --build-jobs 4 --timescale 1ns/1ps --top-module cfb_tb -Mdir $(1)/obj \
		$(CELL_MODELS) $(REVC_EDGES_BENCH) $(2) > $(1)/build.log 2>&1 \
		|| { grep '%Error' $(1)/build.log | head -n 20; exit 1; }
	cp $(1)/obj/Vcfb_tb $(1)/Vcfb_tb
endef

# $(call revc_edges_passed,LOG) requires a last line of EDGES PASS and no failed case.
define revc_edges_passed
	grep '^EDGES' $(1) | tail -n 1 | grep -qx 'EDGES PASS'
	! grep -q 'FAIL' $(1)
	grep -q '^pass ' $(1)
endef

$(REVC_EDGES_DIR)/inputs.sha: $(REVC_DIR)/sources.done FORCE
	$(call stamp,$@,$(REVC_EDGES_INPUTS),$$($(VERILATOR) --version) $$($(SIMULATOR) --version))

$(REVC_EDGES_DIR)/verilator/Vcfb_tb: $(REVC_EDGES_DIR)/inputs.sha
	$(call revc_edges_build,$(@D),$(REVC_RTL))

$(REVC_EDGES_DIR)/verilator/edges.passed: $(REVC_EDGES_DIR)/verilator/Vcfb_tb
	rm -f $@
	$< > $(@D)/edges.log 2>&1 || { grep '^FAIL\|^EDGES\|%Error' $(@D)/edges.log | head -n 20; exit 1; }
	$(call revc_edges_passed,$(@D)/edges.log)
	touch $@

$(REVC_EDGES_DIR)/simulator/edges.passed: private RTL = $(REVC_RTL)
$(REVC_EDGES_DIR)/simulator/edges.passed: private BENCH = $(REVC_EDGES_BENCH)
$(REVC_EDGES_DIR)/simulator/edges.passed: $(REVC_EDGES_DIR)/inputs.sha
	@mkdir -p $(@D)
	rm -f $@
	$(call sim_run,$(@D)/edges.log,) || { grep '^FAIL\|^EDGES' $(@D)/edges.log | head -n 20; exit 1; }
	$(call revc_edges_passed,$(@D)/edges.log)
	touch $@

revc-edges: $(REVC_EDGES_DIR)/verilator/edges.passed $(REVC_EDGES_DIR)/simulator/edges.passed
	@for log in $(REVC_EDGES_DIR)/verilator/edges.log $(REVC_EDGES_DIR)/simulator/edges.log; do \
		echo "$$log:"; grep '^pass \|^EDGES' $$log; \
	done

# The check must stop on a copy of revision C whose interlock synchronizer has one
# stage, so that a CONFIG write with C1 in the decision cycle already acts in it.
REVC_EDGES_BAD_DIR = $(REVC_EDGES_DIR)/bad
REVC_EDGES_BAD_RTL = $(addprefix $(REVC_EDGES_BAD_DIR)/rtl/,$(notdir $(REVC_RTL)))

$(REVC_EDGES_BAD_DIR)/inputs.sha: $(REVC_DIR)/sources.done FORCE
	$(call stamp,$@,$(REVC_EDGES_INPUTS),one-stage synchronizer $$($(VERILATOR) --version))

$(REVC_EDGES_BAD_DIR)/Vcfb_tb: $(REVC_EDGES_BAD_DIR)/inputs.sha
	rm -rf $(@D)/rtl
	mkdir -p $(@D)/rtl
	cp $(REVC_RTL) $(@D)/rtl/
	sed -i 's/^\( *assign drive_interlock = \)interlock_on\( & (|sticky_error);\)$$/\1u_interlock_sync.stage1\2/' $(@D)/rtl/cfb_regs.v
	grep -qx ' *assign drive_interlock = u_interlock_sync.stage1 & (|sticky_error);' $(@D)/rtl/cfb_regs.v
	$(call revc_edges_build,$(@D),$(REVC_EDGES_BAD_RTL))

revc-edges-bad: $(REVC_EDGES_BAD_DIR)/Vcfb_tb
	! $< > $(REVC_EDGES_BAD_DIR)/edges.log 2>&1
	grep -m 1 '^FAIL' $(REVC_EDGES_BAD_DIR)/edges.log
	grep -m 1 '^FAIL' $(REVC_EDGES_BAD_DIR)/edges.log \
		| grep -q '^FAIL CONFIG write of INTERLOCK 0 to 1, ORDER set: C1 begins r, .*expected sent, .*seen no beat$$'
	grep -qx 'EDGES FAIL' $(REVC_EDGES_BAD_DIR)/edges.log
	! grep -q '^EDGES PASS' $(REVC_EDGES_BAD_DIR)/edges.log
