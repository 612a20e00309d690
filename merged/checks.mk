# LOCKSTEP
# The derivative and revision B run side by side in one simulation of revision B's runs, with
# revision B's modules renamed with the prefix reference_ and the derivative's top renamed
# merged_cfb. Revision B's bench drives the pair and judges the derivative, and the wrapper
# stops at the first cycle in which any output port differs. The memories are not compared,
# since they differ.
MERGED_LOCKSTEP_DIR = $(MERGED_DIR)/lockstep
MERGED_LOCKSTEP_BENCH = merged/tb/cfb_lockstep.sv
MERGED_LOCKSTEP_RUNS ?= $(REVB_RUNS)
MERGED_CHECK_INPUTS = $(MERGED_RTL) $(REVB_RTL) $(SRAM_MODEL) merged/checks.mk $(TOOLS_DIR)/tools.mk
MERGED_BUILD_JOBS ?= 2

.PHONY: merged-lockstep merged-lockstep-bad merged-collision-bad merged-directed merged-directed-verilator \
	merged-directed-simulator merged-directed-bad merged-staging-survivor merged-staging-survivor-q

# $(call merged_rename,DIR,TEST_RTL) puts both designs into DIR/test and DIR/reference.
define merged_rename
	rm -rf $(1)/test $(1)/reference
	mkdir -p $(1)/test $(1)/reference
	sed -n 's/^module *\([A-Za-z0-9_]*\).*/s|\\<\1\\>|reference_\1|g/p' $(REVB_RTL) > $(1)/reference.sed
	for file in $(REVB_RTL); do sed -f $(1)/reference.sed $$file > $(1)/reference/$$(basename $$file) || exit 1; done
	for file in $(2); do sed 's/^module *cfb\>/module merged_cfb/' $$file > $(1)/test/$$(basename $$file) || exit 1; done
	test $$(ls $(1)/test/*.v | wc -l) -eq $(words $(2))
	test $$(ls $(1)/reference/*.v | wc -l) -eq $(words $(REVB_RTL))
	grep -q '^module reference_cfb\>' $(1)/reference/cfb.v
	grep -q '^module merged_cfb\>' $(1)/test/cfb.v
endef

# $(call merged_verilate,DIR,FILES) builds a bench whose top is cfb_tb, with assertions on.
define merged_verilate
	rm -rf $(1)/obj $(1)/Vcfb_tb
	$(VERILATOR) --binary --timing --assert -Wno-fatal --build-jobs $(MERGED_BUILD_JOBS) --timescale 1ns/1ps \
		--top-module cfb_tb -Mdir $(1)/obj $(CELL_MODELS) $(2) > $(1)/build.log 2>&1 \
		|| { grep '%Error' $(1)/build.log | head -n 20; exit 1; }
	cp $(1)/obj/Vcfb_tb $(1)/Vcfb_tb
endef

# $(call merged_lockstep_passed,LOG) requires BENCH PASS and LOCKSTEP PASS with no assertion.
define merged_lockstep_passed
	grep '^BENCH' $(1) | tail -n 1 | grep -qx 'BENCH PASS'
	! grep -q 'BENCH FAIL\|LOCKSTEP FAIL\|Assertion failed\|$(MERGED_ASSERTIONS)' $(1)
	grep -q '^LOCKSTEP PASS' $(1)
endef

$(MERGED_LOCKSTEP_DIR)/inputs.sha: $(MERGED_DIR)/sources.done $(REVB_DIR)/sources.done FORCE
	$(call stamp,$@,$(MERGED_CHECK_INPUTS) $(REVB_BENCH) $(MERGED_LOCKSTEP_BENCH),$$($(VERILATOR) --version))

$(MERGED_LOCKSTEP_DIR)/Vcfb_tb: $(MERGED_LOCKSTEP_DIR)/inputs.sha
	$(call merged_rename,$(@D),$(MERGED_RTL))
	$(call merged_verilate,$(@D),$(REVB_BENCH) $(MERGED_LOCKSTEP_BENCH) $(@D)/test/*.v $(@D)/reference/*.v)

$(MERGED_LOCKSTEP_DIR)/%.passed: $(MERGED_LOCKSTEP_DIR)/Vcfb_tb
	rm -f $@
	$< $(call bench_args,$*) > $(@D)/$*.log 2>&1 \
		|| { grep '^LOCKSTEP\|^BENCH\|%Error\|$(MERGED_ASSERTIONS)' $(@D)/$*.log | head -n 5; exit 1; }
	$(call merged_lockstep_passed,$(@D)/$*.log)
	touch $@

# Every run of revision B's list must have passed, also when this file is read before the
# list is set.
merged-lockstep: $(foreach run,$(MERGED_LOCKSTEP_RUNS),$(MERGED_LOCKSTEP_DIR)/$(run).passed)
	@test $(words $(MERGED_LOCKSTEP_RUNS)) -eq 12
	@test "$(MERGED_LOCKSTEP_RUNS)" = "$$(python3 -c "import json; print(' '.join(p.replace('+', '').replace('=', '-').replace(' ', '.') \
		for p in json.load(open('$(REVB_DIR)/design.json'))['bench']['plusargs']))")" \
		|| { echo "the lockstep runs are not those of $(REVB_DIR)/design.json"; exit 1; }
	@for run in $(MERGED_LOCKSTEP_RUNS); do \
		test -f $(MERGED_LOCKSTEP_DIR)/$$run.passed || { echo "$$run did not run"; exit 1; }; \
		echo "$$run: $$(grep '^LOCKSTEP PASS' $(MERGED_LOCKSTEP_DIR)/$$run.log)"; \
	done

# The check must stop on a copy whose write queue gives up its oldest word also in a cycle
# that the register file takes port 0, so that the word is never written. The registers run
# serves coefficient accesses while the frames are written.
MERGED_LOCKSTEP_BAD_DIR = $(MERGED_LOCKSTEP_DIR)/bad
MERGED_LOCKSTEP_BAD_RUN = test-registers
MERGED_LOCKSTEP_BAD_RTL = $(addprefix $(MERGED_LOCKSTEP_BAD_DIR)/rtl/,$(notdir $(MERGED_RTL)))

$(MERGED_LOCKSTEP_BAD_DIR)/inputs.sha: $(MERGED_DIR)/sources.done $(REVB_DIR)/sources.done FORCE
	$(call stamp,$@,$(MERGED_CHECK_INPUTS) $(REVB_BENCH) $(MERGED_LOCKSTEP_BENCH),queue word lost $$($(VERILATOR) --version))

$(MERGED_LOCKSTEP_BAD_DIR)/Vcfb_tb: $(MERGED_LOCKSTEP_BAD_DIR)/inputs.sha
	rm -rf $(@D)/rtl
	mkdir -p $(@D)/rtl
	cp $(MERGED_RTL) $(@D)/rtl/
	sed -i 's/^\( *wire \[2:0\] take_count *= *\){2.d0, queue_take};/\1{2'"'"'d0, ~sweep_active \& (queue_has | store)};/' \
		$(@D)/rtl/cfb_lane_mem.v
	grep -qx ' *wire \[2:0\] take_count *= *{2.d0, ~sweep_active & (queue_has | store)};' $(@D)/rtl/cfb_lane_mem.v
	$(call merged_rename,$(@D),$(MERGED_LOCKSTEP_BAD_RTL))
	$(call merged_verilate,$(@D),$(REVB_BENCH) $(MERGED_LOCKSTEP_BENCH) $(@D)/test/*.v $(@D)/reference/*.v)

merged-lockstep-bad: $(MERGED_LOCKSTEP_BAD_DIR)/Vcfb_tb
	! $< $(call bench_args,$(MERGED_LOCKSTEP_BAD_RUN)) > $(MERGED_LOCKSTEP_BAD_DIR)/$(MERGED_LOCKSTEP_BAD_RUN).log 2>&1
	grep -m 1 '^LOCKSTEP FAIL' $(MERGED_LOCKSTEP_BAD_DIR)/$(MERGED_LOCKSTEP_BAD_RUN).log
	grep -m 1 '^LOCKSTEP FAIL' $(MERGED_LOCKSTEP_BAD_DIR)/$(MERGED_LOCKSTEP_BAD_RUN).log | grep -q '^LOCKSTEP FAIL: drive_data differs'
	! grep -qx 'BENCH PASS' $(MERGED_LOCKSTEP_BAD_DIR)/$(MERGED_LOCKSTEP_BAD_RUN).log
	! grep -q '^LOCKSTEP PASS' $(MERGED_LOCKSTEP_BAD_DIR)/$(MERGED_LOCKSTEP_BAD_RUN).log

# COLLISION ASSERTION
# A copy of the schedule whose read-ahead cursor leaves reset at slot 0 reads the group that
# port 0 is writing, so the wrapper's assertion must stop the bench in Verilator and report
# the collision in the simulator, on the first frame after the reset.
MERGED_COLLISION_DIR = $(MERGED_DIR)/checks/collision
MERGED_COLLISION_RUN = test-workload
MERGED_COLLISION_RTL = $(addprefix $(MERGED_COLLISION_DIR)/rtl/,$(notdir $(MERGED_RTL)))

$(MERGED_COLLISION_DIR)/inputs.sha: $(MERGED_DIR)/sources.done $(REVB_DIR)/sources.done FORCE
	$(call stamp,$@,$(MERGED_CHECK_INPUTS) $(REVB_BENCH),cursor from slot 0 $$($(VERILATOR) --version) $$($(SIMULATOR) --version))

$(MERGED_COLLISION_DIR)/rtl.done: $(MERGED_COLLISION_DIR)/inputs.sha
	rm -rf $(@D)/rtl $@
	mkdir -p $(@D)/rtl
	cp $(MERGED_RTL) $(@D)/rtl/
	sed -i 's/^\( *localparam \[3:0\] AHEAD_SLOT *= *\)5;/\10;/' $(@D)/rtl/cfb_mem_sched.v
	grep -qx ' *localparam \[3:0\] AHEAD_SLOT *= *0;' $(@D)/rtl/cfb_mem_sched.v
	touch $@

$(MERGED_COLLISION_DIR)/verilator/Vcfb_tb: $(MERGED_COLLISION_DIR)/rtl.done
	@mkdir -p $(@D)
	$(call merged_verilate,$(@D),$(REVB_BENCH) $(MERGED_COLLISION_RTL))

$(MERGED_COLLISION_DIR)/verilator/fired: $(MERGED_COLLISION_DIR)/verilator/Vcfb_tb
	rm -f $@
	! $< $(call bench_args,$(MERGED_COLLISION_RUN)) > $(@D)/$(MERGED_COLLISION_RUN).log 2>&1
	grep -m 1 'memory collision' $(@D)/$(MERGED_COLLISION_RUN).log
	! grep -qx 'BENCH PASS' $(@D)/$(MERGED_COLLISION_RUN).log
	touch $@

$(MERGED_COLLISION_DIR)/simulator/fired: private RTL = $(MERGED_COLLISION_RTL)
$(MERGED_COLLISION_DIR)/simulator/fired: private BENCH = $(REVB_BENCH)
$(MERGED_COLLISION_DIR)/simulator/fired: $(MERGED_COLLISION_DIR)/rtl.done
	@mkdir -p $(@D)
	rm -f $@
	-$(call sim_run,$(@D)/$(MERGED_COLLISION_RUN).log,$(call bench_args,$(MERGED_COLLISION_RUN)))
	grep -m 1 'memory collision' $(@D)/$(MERGED_COLLISION_RUN).log
	! grep -qx 'BENCH PASS' $(@D)/$(MERGED_COLLISION_RUN).log
	touch $@

merged-collision-bad: $(MERGED_COLLISION_DIR)/verilator/fired $(MERGED_COLLISION_DIR)/simulator/fired

# DIRECTED CASES
# A bench of its own drives the derivative and revision B alike, renamed as for the lockstep,
# and compares every output before every clock edge: the first frame after a core reset at
# the earliest beat, the read-ahead after dropped and gap frames, frames waiting for the
# lanes, coefficient accesses served in every free cycle of a group, an apply at a turn frame
# that starts back to back, and APB and core resets in the middle of a group. The bench sets
# its own clocks and takes no plusargs.
MERGED_DIRECTED_DIR = $(MERGED_DIR)/directed
MERGED_DIRECTED_BENCH = merged/tb/cfb_merged_directed.sv
MERGED_DIRECTED_CASES = 14
MERGED_DIRECTED_RTL = $(addprefix $(MERGED_DIRECTED_DIR)/test/,$(notdir $(MERGED_RTL))) \
	$(addprefix $(MERGED_DIRECTED_DIR)/reference/,$(notdir $(REVB_RTL)))

# $(call merged_directed_passed,LOG) requires DIRECTED PASS, every case passed and no assertion.
define merged_directed_passed
	grep '^DIRECTED' $(1) | tail -n 1 | grep -qx 'DIRECTED PASS'
	! grep -q 'FAIL\|Assertion failed\|$(MERGED_ASSERTIONS)' $(1)
	test $$(grep -c '^pass ' $(1)) -eq $(MERGED_DIRECTED_CASES)
endef

$(MERGED_DIRECTED_DIR)/inputs.sha: $(MERGED_DIR)/sources.done $(REVB_DIR)/sources.done FORCE
	$(call stamp,$@,$(MERGED_CHECK_INPUTS) $(MERGED_DIRECTED_BENCH),$$($(VERILATOR) --version) $$($(SIMULATOR) --version))

$(MERGED_DIRECTED_DIR)/sources.done: $(MERGED_DIRECTED_DIR)/inputs.sha
	rm -f $@
	$(call merged_rename,$(@D),$(MERGED_RTL))
	touch $@

$(MERGED_DIRECTED_DIR)/verilator/Vcfb_tb: $(MERGED_DIRECTED_DIR)/sources.done
	@mkdir -p $(@D)
	$(call merged_verilate,$(@D),$(MERGED_DIRECTED_BENCH) $(SRAM_MODEL) $(MERGED_DIRECTED_RTL))

$(MERGED_DIRECTED_DIR)/verilator/directed.passed: $(MERGED_DIRECTED_DIR)/verilator/Vcfb_tb
	rm -f $@
	$< > $(@D)/directed.log 2>&1 || { grep '^FAIL\|^DIRECTED\|%Error\|$(MERGED_ASSERTIONS)' $(@D)/directed.log | head -n 20; exit 1; }
	$(call merged_directed_passed,$(@D)/directed.log)
	touch $@

$(MERGED_DIRECTED_DIR)/simulator/directed.passed: private RTL = $(MERGED_DIRECTED_RTL)
$(MERGED_DIRECTED_DIR)/simulator/directed.passed: private BENCH = $(MERGED_DIRECTED_BENCH) $(SRAM_MODEL)
$(MERGED_DIRECTED_DIR)/simulator/directed.passed: $(MERGED_DIRECTED_DIR)/sources.done
	@mkdir -p $(@D)
	rm -f $@
	$(call sim_run,$(@D)/directed.log,) || { grep '^FAIL\|^DIRECTED\|$(MERGED_ASSERTIONS)' $(@D)/directed.log | head -n 20; exit 1; }
	$(call merged_directed_passed,$(@D)/directed.log)
	touch $@

merged-directed-verilator: $(MERGED_DIRECTED_DIR)/verilator/directed.passed

merged-directed-simulator: $(MERGED_DIRECTED_DIR)/simulator/directed.passed

merged-directed: merged-directed-verilator merged-directed-simulator
	@for log in $(MERGED_DIRECTED_DIR)/verilator/directed.log $(MERGED_DIRECTED_DIR)/simulator/directed.log; do \
		echo "$$log:"; grep '^pass \|^serve sweep\|^write queue\|^DIRECTED' $$log; \
	done

# The cases must fail on a copy whose staging buffer the memory sweep leaves as it was, so
# that the first frame after a core reset integrates stale state words. Every case that
# resets the core and applies leak 3 at its first turn frame fails, and the three core
# reset cases must fail after their own reset too. The two first cases keep leak 0 over
# the reset, where the state read has no effect, and pass.
MERGED_DIRECTED_BAD_DIR = $(MERGED_DIRECTED_DIR)/bad
MERGED_DIRECTED_BAD_RTL = $(addprefix $(MERGED_DIRECTED_BAD_DIR)/rtl/,$(notdir $(MERGED_RTL)))

$(MERGED_DIRECTED_BAD_DIR)/inputs.sha: $(MERGED_DIR)/sources.done $(REVB_DIR)/sources.done FORCE
	$(call stamp,$@,$(MERGED_CHECK_INPUTS) $(MERGED_DIRECTED_BENCH),stale staging $$($(VERILATOR) --version))

$(MERGED_DIRECTED_BAD_DIR)/Vcfb_tb: $(MERGED_DIRECTED_BAD_DIR)/inputs.sha
	rm -rf $(@D)/rtl
	mkdir -p $(@D)/rtl
	cp $(MERGED_RTL) $(@D)/rtl/
	sed -i 's/^\( *\)if (sweep_active) begin$$/\1if (0) begin/' $(@D)/rtl/cfb_lane_mem.v
	test $$(grep -c '^ *if (0) begin$$' $(@D)/rtl/cfb_lane_mem.v) -eq 1
	$(call merged_rename,$(@D),$(MERGED_DIRECTED_BAD_RTL))
	$(call merged_verilate,$(@D),$(MERGED_DIRECTED_BENCH) $(SRAM_MODEL) $(@D)/test/*.v $(@D)/reference/*.v)

merged-directed-bad: $(MERGED_DIRECTED_BAD_DIR)/Vcfb_tb
	! $< > $(MERGED_DIRECTED_BAD_DIR)/directed.log 2>&1
	grep -m 1 '^FAIL f, core reset alone' $(MERGED_DIRECTED_BAD_DIR)/directed.log
	test $$(grep -c '^FAIL f, core reset alone in group .*, [1-9][0-9]* differences after the reset; .* the first: drive_data differs' \
		$(MERGED_DIRECTED_BAD_DIR)/directed.log) -eq 3
	grep -qx 'DIRECTED FAIL' $(MERGED_DIRECTED_BAD_DIR)/directed.log
	! grep -q '^DIRECTED PASS' $(MERGED_DIRECTED_BAD_DIR)/directed.log

# MUTANT SURVIVOR
# Sign-off's mutant draw left one survivor: the sweep's clear of lane 0's second I entry goes
# to its head entry, so that entry keeps its word across a core reset. The bench's runs take
# every word after power-on from an all-ones start, which the leak turns into zero, and their
# core resets leave no word there that reaches the ports. The directed core resets must
# catch the same change, made here in the RTL for lane 0 alone.
MERGED_SURVIVOR_DIR = $(MERGED_DIRECTED_DIR)/survivor
MERGED_SURVIVOR_RTL = $(addprefix $(MERGED_SURVIVOR_DIR)/rtl/,$(notdir $(MERGED_RTL)))

$(MERGED_SURVIVOR_DIR)/inputs.sha: $(MERGED_DIR)/sources.done $(REVB_DIR)/sources.done FORCE
	$(call stamp,$@,$(MERGED_CHECK_INPUTS) $(MERGED_DIRECTED_BENCH),lane 0 staged_i[2] kept $$($(VERILATOR) --version))

$(MERGED_SURVIVOR_DIR)/Vcfb_tb: $(MERGED_SURVIVOR_DIR)/inputs.sha
	rm -rf $(@D)/rtl
	mkdir -p $(@D)/rtl
	cp $(MERGED_RTL) $(@D)/rtl/
	sed -i -e 's/^\( *\)input  wire        sweep_active,$$/&\n\1input  wire        survivor_lane,/' \
		-e "s/^\( *\)staged_i\[entry\] <= 32'd0;$$/\1staged_i[(survivor_lane \&\& entry == 2) ? 0 : entry] <= 32'd0;/" \
		$(@D)/rtl/cfb_lane_mem.v
	sed -i 's/^\( *\)\.sweep_active    (sweep_active),$$/&\n\1.survivor_lane   (lane_index == 2'"'"'d0),/' $(@D)/rtl/cfb_lane.v
	test $$(grep -c 'survivor_lane' $(@D)/rtl/cfb_lane_mem.v) -eq 2
	test $$(grep -c 'survivor_lane' $(@D)/rtl/cfb_lane.v) -eq 1
	$(call merged_rename,$(@D),$(MERGED_SURVIVOR_RTL))
	$(call merged_verilate,$(@D),$(MERGED_DIRECTED_BENCH) $(SRAM_MODEL) $(@D)/test/*.v $(@D)/reference/*.v)

merged-staging-survivor: $(MERGED_SURVIVOR_DIR)/Vcfb_tb
	! $< > $(MERGED_SURVIVOR_DIR)/directed.log 2>&1
	grep -m 1 '^FAIL f, core reset alone' $(MERGED_SURVIVOR_DIR)/directed.log
	grep -qx 'DIRECTED FAIL' $(MERGED_SURVIVOR_DIR)/directed.log
	! grep -q '^DIRECTED PASS' $(MERGED_SURVIVOR_DIR)/directed.log

# The draw of release 1.8 left a second survivor of the same kind in lane 0's Q queue: the
# sweep's clear of one entry goes to its neighbour, so that entry keeps its word across a
# core reset. The directed core resets must catch it as well.
MERGED_SURVIVOR_Q_DIR = $(MERGED_DIRECTED_DIR)/survivor_q
MERGED_SURVIVOR_Q_RTL = $(addprefix $(MERGED_SURVIVOR_Q_DIR)/rtl/,$(notdir $(MERGED_RTL)))

$(MERGED_SURVIVOR_Q_DIR)/inputs.sha: $(MERGED_DIR)/sources.done $(REVB_DIR)/sources.done FORCE
	$(call stamp,$@,$(MERGED_CHECK_INPUTS) $(MERGED_DIRECTED_BENCH),lane 0 staged_q[1] kept $$($(VERILATOR) --version))

$(MERGED_SURVIVOR_Q_DIR)/Vcfb_tb: $(MERGED_SURVIVOR_Q_DIR)/inputs.sha
	rm -rf $(@D)/rtl
	mkdir -p $(@D)/rtl
	cp $(MERGED_RTL) $(@D)/rtl/
	sed -i -e 's/^\( *\)input  wire        sweep_active,$$/&\n\1input  wire        survivor_lane,/' \
		-e "s/^\( *\)staged_q\[entry\] <= 32'd0;$$/\1staged_q[(survivor_lane \&\& entry == 1) ? 0 : entry] <= 32'd0;/" \
		$(@D)/rtl/cfb_lane_mem.v
	sed -i 's/^\( *\)\.sweep_active    (sweep_active),$$/&\n\1.survivor_lane   (lane_index == 2'"'"'d0),/' $(@D)/rtl/cfb_lane.v
	test $$(grep -c 'survivor_lane' $(@D)/rtl/cfb_lane_mem.v) -eq 2
	test $$(grep -c 'survivor_lane' $(@D)/rtl/cfb_lane.v) -eq 1
	$(call merged_rename,$(@D),$(MERGED_SURVIVOR_Q_RTL))
	$(call merged_verilate,$(@D),$(MERGED_DIRECTED_BENCH) $(SRAM_MODEL) $(@D)/test/*.v $(@D)/reference/*.v)

merged-staging-survivor-q: $(MERGED_SURVIVOR_Q_DIR)/Vcfb_tb
	! $< > $(MERGED_SURVIVOR_Q_DIR)/directed.log 2>&1
	grep -m 1 '^FAIL f, core reset alone' $(MERGED_SURVIVOR_Q_DIR)/directed.log
	grep -qx 'DIRECTED FAIL' $(MERGED_SURVIVOR_Q_DIR)/directed.log
	! grep -q '^DIRECTED PASS' $(MERGED_SURVIVOR_Q_DIR)/directed.log
