PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT FLOW_HOME

include tools/tools.mk

LANES ?= 3
BUILD = build

# SOURCES
RTL = $(sort $(wildcard rtl/*.v))
SDC = constraints/cfb.sdc
BENCH = tb/cfb_tb.sv $(SRAM_MODEL)

# Bench runs are those of design.json, named by their plusargs: +test=random
# +seed=1 becomes test-random.seed-1.
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(p.replace('+', '').replace('=', '-').replace(' ', '.') for p in json.load(open('design.json'))['bench']['plusargs']))")
bench_args = +$(subst -,=,$(subst ., +,$(1))) +period_ns=13.333

KIT = $(PDK_ROOT)/sky130A/libs.ref
CELL_LIB = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CELL_MODELS = +define+FUNCTIONAL +define+UNIT_DELAY= \
	-v $(KIT)/sky130_fd_sc_hd/verilog/primitives.v \
	-v $(KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

SRAM_NAME = sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_MODEL = tb/$(SRAM_NAME).v
SRAM_LIB = $(BUILD)/sram/$(SRAM_NAME).lib
SRAM_LEF = $(BUILD)/sram/$(SRAM_NAME).lef

.PHONY: all ci floorplan_check synth synth-lanes equiv equiv-placed sim bench bench-verilator bench-simulator lint sram-views clean FORCE

all: synth equiv bench lint

# CONTENT STAMPS
# $(call stamp,STAMP,FILES,WORDS) rewrites STAMP only when the hashes of FILES
# or the WORDS change, so a later stage follows content and not dates. The new
# hashes go to a file of the shell's own, since CI runs makes side by side.
define stamp
	@mkdir -p $(dir $(1))
	@{ echo "$(3)"; sha256sum $(2); } > $(1).new.$$$$ && \
		if cmp -s $(1).new.$$$$ $(1); then rm $(1).new.$$$$; else mv $(1).new.$$$$ $(1); fi
endef

# SRAM VIEWS
# Run-time copies of the kit's SRAM views, never committed. The Liberty copy
# drops the 0.04 ns slew limit on the address and mask pins, which no cell
# meets, and the LEF copy gives each input pin a gate area for antenna repair.
sram-views: $(SRAM_LIB) $(SRAM_LEF)

$(SRAM_LIB): $(KIT)/sky130_sram_macros/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(SRAM_LEF): $(KIT)/sky130_sram_macros/lef/$(SRAM_NAME).lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# SYNTHESIS
SYNTH_INPUTS = $(RTL) $(SDC) $(SYNTH_SCRIPT) $(TOOLS_DIR)/tools.mk $(CELL_LIB) $(SRAM_LIB) $(SRAM_LEF)

synth: $(BUILD)/synth/cfb.v

synth-lanes: $(BUILD)/synth/lanes2/cfb.v $(BUILD)/synth/lanes3/cfb.v

$(BUILD)/synth/lanes%/inputs.sha: $(SRAM_LIB) $(SRAM_LEF) FORCE
	$(call stamp,$@,$(SYNTH_INPUTS),lanes=$* $$($(SYNTH) --version))

$(BUILD)/synth/lanes%/cfb.v: $(BUILD)/synth/lanes%/inputs.sha
	rm -rf $(@D)/stages $@
	$(call synth_run,$*,$(@D))

$(BUILD)/synth/selected.sha: $(BUILD)/synth/lanes$(LANES)/cfb.v FORCE
	$(call stamp,$@,$<,lanes=$(LANES))

$(BUILD)/synth/cfb.v: $(BUILD)/synth/selected.sha
	rm -rf $(BUILD)/synth/stages
	cp -r $(BUILD)/synth/lanes$(LANES)/stages $(BUILD)/synth/stages
	cp $(BUILD)/synth/lanes$(LANES)/*.txt $(BUILD)/synth/
	cp $(BUILD)/synth/lanes$(LANES)/cfb.v $@

# EQUIVALENCE
# The synthesized netlist by default. A placed netlist with scan is proved by
#   make equiv EQUIV_NAME=placed EQUIV_NETLIST=path/to/netlist.v SCAN=1
EQUIV_NAME ?= synth
EQUIV_NETLIST ?= $(BUILD)/synth/cfb.v
SCAN ?= 0

equiv: $(BUILD)/equiv/$(EQUIV_NAME)/passed

$(BUILD)/equiv/$(EQUIV_NAME)/inputs.sha: $(EQUIV_NETLIST) $(BUILD)/synth/cfb.v FORCE
	$(call stamp,$@,$(EQUIV_NETLIST) $(BUILD)/synth/cfb.v $(RTL) $(EQUIV_SCRIPT) $(TOOLS_DIR)/tools.mk,lanes=$(LANES) scan=$(SCAN) $$($(EQUIV) --version))

$(BUILD)/equiv/$(EQUIV_NAME)/passed: $(BUILD)/equiv/$(EQUIV_NAME)/inputs.sha
	rm -f $@
	$(call equiv_run,$(@D),$(EQUIV_NETLIST),$(BUILD)/synth/stages,$(LANES),$(SCAN))
	touch $@

PLACED_NETLIST ?= $(BUILD)/flow/cfb_placed.v

equiv-placed:
	$(MAKE) equiv EQUIV_NAME=placed EQUIV_NETLIST=$(PLACED_NETLIST) SCAN=1

# SIMULATION
# Every bench run must end on BENCH PASS, in Verilator and in the simulator.
# The simulators print their own report lines after it.
bench: bench-verilator bench-simulator

sim: bench

bench-verilator: $(foreach run,$(BENCH_RUNS),$(BUILD)/sim/verilator/$(run).passed)

bench-simulator: $(foreach run,$(BENCH_RUNS),$(BUILD)/sim/simulator/$(run).passed)

$(BUILD)/sim/inputs.sha: FORCE
	$(call stamp,$@,$(RTL) $(BENCH) design.json $(TOOLS_DIR)/tools.mk $(wildcard tests/cases/*),$$($(VERILATOR) --version) $$($(SIMULATOR) --version))

$(BUILD)/sim/verilator/Vcfb_tb: $(BUILD)/sim/inputs.sha
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing -Wno-fatal --build-jobs 4 --timescale 1ns/1ps --top-module cfb_tb -Mdir $(@D)/obj \
		$(CELL_MODELS) $(BENCH) $(RTL) > $(@D)/build.log 2>&1
	cp $(@D)/obj/Vcfb_tb $@

$(BUILD)/sim/verilator/%.passed: $(BUILD)/sim/verilator/Vcfb_tb
	rm -f $@
	$< $(call bench_args,$*) > $(@D)/$*.log 2>&1
	grep '^BENCH' $(@D)/$*.log | tail -n 1 | grep -qx 'BENCH PASS'
	! grep -q 'BENCH FAIL' $(@D)/$*.log
	touch $@

$(BUILD)/sim/simulator/%.passed: $(BUILD)/sim/inputs.sha
	@mkdir -p $(@D)
	rm -f $@
	$(call sim_run,$(@D)/$*.log,$(call bench_args,$*))
	grep '^BENCH' $(@D)/$*.log | tail -n 1 | grep -qx 'BENCH PASS'
	! grep -q 'BENCH FAIL' $(@D)/$*.log
	touch $@

# LINT
lint:
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME --top-module cfb $(CELL_MODELS) $(SRAM_MODEL) $(RTL)
	$(lint_run)

# LAYOUT
-include flow/flow.mk
-include eco/revb.mk
-include eco/revc.mk
-include eco/revc_checks.mk
-include flow/eco.mk
-include flow/eco_revc.mk
-include flow/compact/compact.mk
-include fast/fast.mk
-include lp/lp.mk
-include twolane/twolane.mk
-include twolane/cases.mk
-include merged/merged.mk
-include merged/proof/proof.mk
-include revd/revd.mk
-include tools/checks.mk
-include tb/checks.mk

# SIGN-OFF
# Checks that the released inputs are those of their releases, rebuilds the base, revisions
# B and C, the compact derivative, the speed grade, the low-power revision, the two-lane
# derivative, the merged-memory derivative and revision D with the hand-off views of all
# nine, then runs sign-off on the nine, at most SIGNOFF_JOBS at a time, and the project's
# own checks beside them. Every step runs after a
# failure, and the failed steps are listed at the end.
SIGNOFF_CHECKS = frozen_inputs_bad floorplan_check tap_check clock_insertion_routed reset_spread scan_sim scan_sim_revb \
	xcheck xcheck_revb reset_skew link_reset link_reset_bad link_refusal_bad link_reset_revb link_invent_bad link_invent_bad_revb drop_release_all drop_release_bad cmul_check overflow_sim equiv-final equiv-revb layer_xor layer_xor_bad \
	floorplan_check_compact floorplan_check_compact_bad_share compact-equiv-synth compact-equiv-placed compact-equiv-final \
	compact-clock-insertion compact-reset-spread compact-scan-sim compact-xcheck \
	floorplan_check_fast floorplan_check_fast_bad_share fast-equiv-synth fast-equiv-placed fast-equiv-final \
	fast-clock-insertion fast-reset-spread fast-scan-sim fast-xcheck fast-pins fast-pins-bad fast-stages \
	floorplan_check_lp floorplan_check_lp_bad_share lp-equiv-synth lp-equiv-placed lp-equiv-final \
	lp-clock-insertion lp-reset-spread lp-scan-sim lp-xcheck lp-pins lp-pins-bad \
	lp-bench-simulator lp-gate-assert-bad lp-lockstep lp-lockstep-bad lp-sram-check lp-sram-check-bad \
	cases-check cases-check-bad floorplan_check_twolane floorplan_check_twolane_bad_share floorplan_check_twolane_bad_row \
	floorplan_check_twolane_final twolane-gate-balance twolane-gate-balance-bad twolane-cmul-survivor \
	twolane-equiv-synth twolane-equiv-placed twolane-equiv-final twolane-gate-merge-bad twolane-clock-insertion twolane-reset-spread \
	twolane-scan-sim twolane-xcheck twolane-bench-simulator twolane-gate-assert-bad twolane-lockstep \
	twolane-lockstep-bad twolane-sram-check twolane-sram-check-bad \
	equiv-revc scan_sim_revc xcheck_revc revc-layer-xor revc-layer-xor-bad revc-bench-simulator \
	revc-lockstep revc-lockstep-bad revc-edges revc-edges-bad \
	floorplan_check_merged floorplan_check_merged_bad_share floorplan_check_merged_bad_channel floorplan_check_merged_final \
	merged-equiv-synth merged-equiv-placed merged-equiv-final merged-clock-insertion merged-reset-spread merged-scan-sim \
	merged-xcheck merged-memory-paths merged-bench-simulator merged-lockstep merged-lockstep-bad merged-collision-bad \
	merged-directed merged-directed-bad merged-staging-survivor merged-staging-survivor-q merged-proof merged-proof-bad \
	floorplan_check_revd floorplan_check_revd_final floorplan_check_revd_bad_share floorplan_check_revd_bad_table \
	floorplan_check_revd_bad_pin revd-tap-check revd-tap-check-bad revd-equiv-synth revd-equiv-placed revd-equiv-final \
	equiv-revd-revc revd-clock-insertion revd-reset-spread revd-scan-sim revd-xcheck revd-bench-simulator \
	revd-edges revd-edges-bad
# Checks that read the sign-off runs' reports run once every run has ended.
SIGNOFF_AFTER_CHECKS = twolane-power-breakdown twolane-power-breakdown-bad merged-power-breakdown merged-power-breakdown-bad
SIGNOFF_LOGS = $(BUILD)/signoff-logs
SIGNOFF_RUNS = signoff signoff-revb signoff-compact signoff-fast signoff-lp signoff-twolane signoff-revc signoff-merged \
	signoff-revd

.PHONY: signoff scan_sim_revb xcheck_revb frozen_inputs frozen_inputs_bad

# The derivatives, the grade and the low-power revision record their figures on their own,
# so that the released ones are compared.
COMPACT_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
FAST_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
LP_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
TWOLANE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
REVC_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
MERGED_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
REVD_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

# A recipe line that names $(MAKE) runs even under make -n, so in a dry run the sign-off
# recipe names the plain command and only prints what it would run.
DRY_RUN := $(findstring n,$(firstword -$(MAKEFLAGS)))
SIGNOFF_MAKE = $(if $(DRY_RUN),make,$(MAKE))

# Five sign-off runs side by side with the project's checks ran out of the machine's 47 GB
# in the release 1.3 run, so at most SIGNOFF_JOBS of them run at once, in the order below.
SIGNOFF_JOBS ?= 3

# $(call signoff_queue,NAME,CONFIGURATION,FLAGS,OUT) starts one run once a place is free.
signoff_queue = run_one $(1) $(2) "$(3)" $(4);

signoff: SHELL = /bin/bash
signoff:
	@failed=""; \
	$(SIGNOFF_MAKE) frozen_inputs || failed="$$failed frozen_inputs"; \
	$(SIGNOFF_MAKE) synth final revb-sources revb-synth revb-final compact-synth compact-final compact-placed-def \
		fast-synth fast-final fast-placed-def lp-synth lp-final lp-placed-def twolane-synth twolane-final \
		twolane-placed-def revc-sources revc-synth revc-final merged-synth merged-final merged-placed-def \
		revd-synth revd-final revd-placed-def handoff \
		|| failed="$$failed layout"; \
	rm -rf $(SIGNOFF_LOGS); mkdir -p $(SIGNOFF_LOGS); \
	run_one() { while [ "$$(jobs -rp | wc -l)" -ge $(SIGNOFF_JOBS) ]; do wait -n; done; \
		{ signoff run $$2 $$3 --out $$4 > $(SIGNOFF_LOGS)/$$1.log 2>&1; echo $$? > $(SIGNOFF_LOGS)/$$1.status; } & }; \
	{ $(call signoff_queue,signoff,signoff/cfb.toml,$(SIGNOFF_FLAGS),$(BUILD)/signoff) \
	  $(call signoff_queue,signoff-lp,signoff/cfb_lp.toml,$(LP_SIGNOFF_FLAGS),$(BUILD)/signoff-lp) \
	  $(call signoff_queue,signoff-revb,signoff/cfb_revb.toml,$(SIGNOFF_FLAGS),$(BUILD)/signoff-revb) \
	  $(call signoff_queue,signoff-compact,signoff/cfb_compact.toml,$(COMPACT_SIGNOFF_FLAGS),$(BUILD)/signoff-compact) \
	  $(call signoff_queue,signoff-fast,signoff/cfb_fast.toml,$(FAST_SIGNOFF_FLAGS),$(BUILD)/signoff-fast) \
	  $(call signoff_queue,signoff-twolane,signoff/cfb_2lane.toml,$(TWOLANE_SIGNOFF_FLAGS),$(BUILD)/signoff-twolane) \
	  $(call signoff_queue,signoff-revc,signoff/cfb_revc.toml,$(REVC_SIGNOFF_FLAGS),$(BUILD)/signoff-revc) \
	  $(call signoff_queue,signoff-merged,signoff/cfb_merged.toml,$(MERGED_SIGNOFF_FLAGS),$(BUILD)/signoff-merged) \
	  $(call signoff_queue,signoff-revd,signoff/cfb_revd.toml,$(REVD_SIGNOFF_FLAGS),$(BUILD)/signoff-revd) \
	  wait; } & \
	for check in $(SIGNOFF_CHECKS); do $(SIGNOFF_MAKE) $$check || failed="$$failed $$check"; done; \
	wait; \
	for check in $(SIGNOFF_AFTER_CHECKS); do $(SIGNOFF_MAKE) $$check || failed="$$failed $$check"; done; \
	for run in $(SIGNOFF_RUNS); do \
		echo "=== $$run"; cat $(SIGNOFF_LOGS)/$$run.log; \
		[ "$$(cat $(SIGNOFF_LOGS)/$$run.status 2>/dev/null)" = 0 ] || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "sign-off and the project checks passed"

# RELEASED INPUTS
# Every input that the stages of the base and revision B read must equal release 1.0, and
# every input of the compact derivative release 1.1, or the released layouts would be
# rebuilt differently and their records and the layer XOR could still pass. The speed
# grade's constraints, settings, hooks and spare plan must equal release 1.2, and the
# low-power revision's units, settings, hooks and spare plan release 1.3; their build, check
# and report rules (fast.mk, stages.tcl, lp.mk, checks.mk, memory_paths.tcl) may gain
# reports. The two-lane derivative's settings, hooks, spare plan and cases
# (tests/cases/lanes2_*) must equal release 1.4, and its build and check rules may gain
# reports. Revision C's patches, bench files, cases and ECO scripts must equal release 1.5,
# and its build, check and report rules (revc.mk, revc_checks.mk, eco_revc.mk,
# revc_paths.tcl) and the decision-edge harness added after it may gain reports. The
# merged-memory derivative's files (merged/) must equal release 1.6, and its check rules
# (checks.mk) and the schedule's proof added after it may gain reports. Revision D's files
# (revd/) are its own. The units that releases 1.8, 1.9 and 1.10 mend in every configuration,
# the patches rebased onto them, the spare, chain, floorplan-check and ECO scripts that the
# new layouts needed, the link reset and dropped-frame checks, and the reset-skew bench with
# its list of link-reset flops (MENDED_INPUTS) are those releases' own, and are left out of
# the older releases' lists. Each bad-input run changes one script in a clone and
# must fail.
MENDED_INPUTS = rtl/cfb.v rtl/cfb_align.v rtl/cfb_probe_rx.v rtl/cfb_regs.v lp/rtl/cfb_align.v lp/rtl/cfb_sram.v merged/rtl/cfb.v \
	eco/revb_rtl.patch eco/revc_rtl.patch flow/eco_revb.tcl flow/eco_revc.tcl flow/revc_plan.tcl \
	merged/spares_chains.tcl flow/reset_spread.tcl tb/checks.mk tb/cfb_link_reset_tb.sv tb/cfb_drop_release_tb.sv \
	tb/cfb_reset_skew_tb.sv flow/spares_chains.tcl flow/compact/spares_chains.tcl fast/spares_chains.tcl \
	lp/spares_chains.tcl twolane/spares_chains.tcl revd/spares_chains.tcl scripts/check_floorplan.py \
	flow/scan_swap.tcl flow/config.mk flow/flow.mk lp/config.mk tools/equiv.sh
MENDED_EXCLUDED = $(foreach path,$(MENDED_INPUTS),':(exclude)$(path)')
RELEASED_COMMIT = 0903425
RELEASED_INPUTS = rtl constraints design.json eco ':(exclude)eco/revc*' tb tests/cases ':(exclude)tests/cases/lanes2_*' \
	':(exclude)tests/cases/revc_*' tools/synth.tcl tools/tools.mk tools/equiv.sh flow ':(exclude)flow/compact' \
	':(exclude)flow/*revc*' $(MENDED_EXCLUDED)
COMPACT_RELEASED_COMMIT = 777847e
COMPACT_RELEASED_INPUTS = flow/compact $(MENDED_EXCLUDED)
FAST_RELEASED_COMMIT = 5eb81f0
FAST_RELEASED_INPUTS = fast ':(exclude)fast/fast.mk' ':(exclude)fast/stages.tcl' $(MENDED_EXCLUDED)
LP_RELEASED_COMMIT = c7f9d95
LP_RELEASED_INPUTS = lp ':(exclude)lp/lp.mk' ':(exclude)lp/checks.mk' ':(exclude)lp/memory_paths.tcl' $(MENDED_EXCLUDED)
TWOLANE_RELEASED_COMMIT = f4a1258
TWOLANE_RELEASED_INPUTS = twolane ':(exclude)twolane/twolane.mk' ':(exclude)twolane/checks.mk' ':(exclude)twolane/cases.mk' \
	'tests/cases/lanes2_*' $(MENDED_EXCLUDED)
REVC_RELEASED_COMMIT = 2ca6293
REVC_RELEASED_INPUTS = 'eco/revc*' ':(exclude)eco/revc.mk' ':(exclude)eco/revc_checks.mk' ':(exclude)eco/revc_edges.sv' \
	'tests/cases/revc_*' 'flow/*revc*' ':(exclude)flow/eco_revc.mk' ':(exclude)flow/revc_paths.tcl' $(MENDED_EXCLUDED)
MERGED_RELEASED_COMMIT = b97dfea
MERGED_RELEASED_INPUTS = merged ':(exclude)merged/checks.mk' ':(exclude)merged/proof' $(MENDED_EXCLUDED)
FROZEN_BAD_DIR = $(BUILD)/checks/frozen-bad

frozen_inputs:
	git diff --exit-code --stat $(RELEASED_COMMIT) -- $(RELEASED_INPUTS)
	@echo "inputs of the base and revision B equal $(RELEASED_COMMIT)"
	git diff --exit-code --stat $(COMPACT_RELEASED_COMMIT) -- $(COMPACT_RELEASED_INPUTS)
	@echo "inputs of the compact derivative equal $(COMPACT_RELEASED_COMMIT)"
	git diff --exit-code --stat $(FAST_RELEASED_COMMIT) -- $(FAST_RELEASED_INPUTS)
	@echo "inputs of the speed grade equal $(FAST_RELEASED_COMMIT)"
	git diff --exit-code --stat $(LP_RELEASED_COMMIT) -- $(LP_RELEASED_INPUTS)
	@echo "inputs of the low-power revision equal $(LP_RELEASED_COMMIT)"
	git diff --exit-code --stat $(TWOLANE_RELEASED_COMMIT) -- $(TWOLANE_RELEASED_INPUTS)
	@echo "inputs of the two-lane derivative equal $(TWOLANE_RELEASED_COMMIT)"
	git diff --exit-code --stat $(REVC_RELEASED_COMMIT) -- $(REVC_RELEASED_INPUTS)
	@echo "inputs of revision C equal $(REVC_RELEASED_COMMIT)"
	git diff --exit-code --stat $(MERGED_RELEASED_COMMIT) -- $(MERGED_RELEASED_INPUTS)
	@echo "inputs of the merged-memory derivative equal $(MERGED_RELEASED_COMMIT)"

frozen_inputs_bad:
	rm -rf $(FROZEN_BAD_DIR)
	git clone --quiet . $(FROZEN_BAD_DIR)
	echo '# changed' >> $(FROZEN_BAD_DIR)/flow/pdn.tcl
	! $(MAKE) --no-print-directory -C $(FROZEN_BAD_DIR) frozen_inputs > $(FROZEN_BAD_DIR).log 2>&1
	grep -q 'flow/pdn.tcl' $(FROZEN_BAD_DIR).log
	@echo "frozen_inputs fails on a changed flow/pdn.tcl"
	git -C $(FROZEN_BAD_DIR) checkout --quiet flow/pdn.tcl
	echo '# changed' >> $(FROZEN_BAD_DIR)/flow/compact/macros.tcl
	! $(MAKE) --no-print-directory -C $(FROZEN_BAD_DIR) frozen_inputs > $(FROZEN_BAD_DIR)-compact.log 2>&1
	grep -q 'flow/compact/macros.tcl' $(FROZEN_BAD_DIR)-compact.log
	@echo "frozen_inputs fails on a changed flow/compact/macros.tcl"
	git -C $(FROZEN_BAD_DIR) checkout --quiet flow/compact/macros.tcl
	echo '# changed' >> $(FROZEN_BAD_DIR)/fast/global_route_hook.tcl
	! $(MAKE) --no-print-directory -C $(FROZEN_BAD_DIR) frozen_inputs > $(FROZEN_BAD_DIR)-fast.log 2>&1
	grep -q 'fast/global_route_hook.tcl' $(FROZEN_BAD_DIR)-fast.log
	@echo "frozen_inputs fails on a changed fast/global_route_hook.tcl"
	git -C $(FROZEN_BAD_DIR) checkout --quiet fast/global_route_hook.tcl
	echo '// changed' >> $(FROZEN_BAD_DIR)/lp/rtl/cfb_lp_clock_gate.v
	! $(MAKE) --no-print-directory -C $(FROZEN_BAD_DIR) frozen_inputs > $(FROZEN_BAD_DIR)-lp.log 2>&1
	grep -q 'lp/rtl/cfb_lp_clock_gate.v' $(FROZEN_BAD_DIR)-lp.log
	@echo "frozen_inputs fails on a changed lp/rtl/cfb_lp_clock_gate.v"
	git -C $(FROZEN_BAD_DIR) checkout --quiet lp/rtl/cfb_lp_clock_gate.v
	echo '# changed' >> $(FROZEN_BAD_DIR)/twolane/cts_setup.tcl
	! $(MAKE) --no-print-directory -C $(FROZEN_BAD_DIR) frozen_inputs > $(FROZEN_BAD_DIR)-twolane.log 2>&1
	grep -q 'twolane/cts_setup.tcl' $(FROZEN_BAD_DIR)-twolane.log
	@echo "frozen_inputs fails on a changed twolane/cts_setup.tcl"
	git -C $(FROZEN_BAD_DIR) checkout --quiet twolane/cts_setup.tcl
	echo '# changed' >> $(FROZEN_BAD_DIR)/eco/revc_bench.patch
	! $(MAKE) --no-print-directory -C $(FROZEN_BAD_DIR) frozen_inputs > $(FROZEN_BAD_DIR)-revc.log 2>&1
	grep -q 'eco/revc_bench.patch' $(FROZEN_BAD_DIR)-revc.log
	@echo "frozen_inputs fails on a changed eco/revc_bench.patch"
	git -C $(FROZEN_BAD_DIR) checkout --quiet eco/revc_bench.patch
	echo '# changed' >> $(FROZEN_BAD_DIR)/merged/macros.tcl
	! $(MAKE) --no-print-directory -C $(FROZEN_BAD_DIR) frozen_inputs > $(FROZEN_BAD_DIR)-merged.log 2>&1
	grep -q 'merged/macros.tcl' $(FROZEN_BAD_DIR)-merged.log
	@echo "frozen_inputs fails on a changed merged/macros.tcl"

# FLOORPLAN CHECK
# Holds the placed DEF and the flow's settings to the floorplan, scan and spare targets.
FLOORPLAN_CHECK_CONFIG ?= flow/config.mk

FLOORPLAN_CHECK_NETLIST ?= $(FLOW_NETLIST)

floorplan_check: $(FLOW_DIR)/cfb_placed.def
	FLOW_BUILD=$(abspath $(FLOW_DIR)) CFB_LANES=$(FLOW_LANES) python3 scripts/check_floorplan.py \
		--def $< --config $(FLOORPLAN_CHECK_CONFIG) --netlist $(FLOORPLAN_CHECK_NETLIST)

# The spare share must fail against a netlist of twice the cells, as for a spare plan
# sized for half the design.
floorplan_check_bad_share: $(FLOW_DIR)/cfb_placed.def
	@mkdir -p $(CHECKS_DIR)
	cat $(FLOW_NETLIST) $(FLOW_NETLIST) > $(CHECKS_DIR)/twice.v
	! $(MAKE) --no-print-directory floorplan_check FLOORPLAN_CHECK_NETLIST=$(CHECKS_DIR)/twice.v > $(CHECKS_DIR)/bad_share.log 2>&1
	grep '^FAIL  spare area' $(CHECKS_DIR)/bad_share.log

# The compact derivative has targets of its own, and its spare share must fail in the same way.
.PHONY: floorplan_check_compact floorplan_check_compact_bad_share

floorplan_check_compact: $(COMPACT_FLOW_DIR)/cfb_placed.def $(COMPACT_NETLIST)
	FLOW_BUILD=$(abspath $(COMPACT_FLOW_DIR)) CFB_LANES=3 python3 scripts/check_floorplan.py --outline compact \
		--def $< --config $(COMPACT_CONFIG) --netlist $(or $(FLOORPLAN_CHECK_COMPACT_NETLIST),$(COMPACT_NETLIST))

floorplan_check_compact_bad_share: $(COMPACT_FLOW_DIR)/cfb_placed.def $(COMPACT_NETLIST)
	@mkdir -p $(CHECKS_DIR)/compact
	cat $(COMPACT_NETLIST) $(COMPACT_NETLIST) > $(CHECKS_DIR)/compact/twice.v
	! $(MAKE) --no-print-directory floorplan_check_compact FLOORPLAN_CHECK_COMPACT_NETLIST=$(CHECKS_DIR)/compact/twice.v \
		> $(CHECKS_DIR)/compact/bad_share.log 2>&1
	grep '^FAIL  spare area' $(CHECKS_DIR)/compact/bad_share.log

# The speed grade and the low-power revision have the base's outline with their own spare
# plans, and their spare shares must fail in the same way.
.PHONY: floorplan_check_fast floorplan_check_fast_bad_share

floorplan_check_fast: $(FAST_FLOW_DIR)/cfb_placed.def $(FAST_NETLIST)
	FLOW_BUILD=$(abspath $(FAST_FLOW_DIR)) CFB_LANES=3 python3 scripts/check_floorplan.py --outline fast \
		--def $< --config $(FAST_CONFIG) --netlist $(or $(FLOORPLAN_CHECK_FAST_NETLIST),$(FAST_NETLIST))

floorplan_check_fast_bad_share: $(FAST_FLOW_DIR)/cfb_placed.def $(FAST_NETLIST)
	@mkdir -p $(CHECKS_DIR)/fast
	cat $(FAST_NETLIST) $(FAST_NETLIST) > $(CHECKS_DIR)/fast/twice.v
	! $(MAKE) --no-print-directory floorplan_check_fast FLOORPLAN_CHECK_FAST_NETLIST=$(CHECKS_DIR)/fast/twice.v \
		> $(CHECKS_DIR)/fast/bad_share.log 2>&1
	grep '^FAIL  spare area' $(CHECKS_DIR)/fast/bad_share.log

.PHONY: floorplan_check_lp floorplan_check_lp_bad_share

floorplan_check_lp: $(LP_FLOW_DIR)/cfb_placed.def $(LP_NETLIST)
	FLOW_BUILD=$(abspath $(LP_FLOW_DIR)) CFB_LANES=3 python3 scripts/check_floorplan.py --outline lp \
		--def $< --config $(LP_CONFIG) --netlist $(or $(FLOORPLAN_CHECK_LP_NETLIST),$(LP_NETLIST))

floorplan_check_lp_bad_share: $(LP_FLOW_DIR)/cfb_placed.def $(LP_NETLIST)
	@mkdir -p $(CHECKS_DIR)/lp
	cat $(LP_NETLIST) $(LP_NETLIST) > $(CHECKS_DIR)/lp/twice.v
	! $(MAKE) --no-print-directory floorplan_check_lp FLOORPLAN_CHECK_LP_NETLIST=$(CHECKS_DIR)/lp/twice.v \
		> $(CHECKS_DIR)/lp/bad_share.log 2>&1
	grep '^FAIL  spare area' $(CHECKS_DIR)/lp/bad_share.log

# The two-lane derivative has targets of its own. Its spare share must fail in the same
# way, and a copy of its DEF with the alignment memory moved from the east end of the north
# row down into the band (y 552 um), where the three-lane layouts have it, must fail the
# macro rows.
.PHONY: floorplan_check_twolane floorplan_check_twolane_bad_share floorplan_check_twolane_bad_row floorplan_check_twolane_final

floorplan_check_twolane: $(TWOLANE_FLOW_DIR)/cfb_placed.def $(TWOLANE_NETLIST)
	FLOW_BUILD=$(abspath $(TWOLANE_FLOW_DIR)) CFB_LANES=$(TWOLANE_LANES) python3 scripts/check_floorplan.py --outline twolane \
		--def $(or $(FLOORPLAN_CHECK_TWOLANE_DEF),$<) --config $(TWOLANE_CONFIG) \
		--netlist $(or $(FLOORPLAN_CHECK_TWOLANE_NETLIST),$(TWOLANE_NETLIST))

# The memory and stage gates move and multiply after placement, so the spare plan is held
# on the routed DEF as well.
floorplan_check_twolane_final: $(TWOLANE_FLOW_DIR)/final.def $(TWOLANE_NETLIST)
	$(MAKE) --no-print-directory floorplan_check_twolane FLOORPLAN_CHECK_TWOLANE_DEF=$<

floorplan_check_twolane_bad_share: $(TWOLANE_FLOW_DIR)/cfb_placed.def $(TWOLANE_NETLIST)
	@mkdir -p $(CHECKS_DIR)/twolane
	cat $(TWOLANE_NETLIST) $(TWOLANE_NETLIST) > $(CHECKS_DIR)/twolane/twice.v
	! $(MAKE) --no-print-directory floorplan_check_twolane FLOORPLAN_CHECK_TWOLANE_NETLIST=$(CHECKS_DIR)/twolane/twice.v \
		> $(CHECKS_DIR)/twolane/bad_share.log 2>&1
	grep '^FAIL  spare area' $(CHECKS_DIR)/twolane/bad_share.log

floorplan_check_twolane_bad_row: $(TWOLANE_FLOW_DIR)/cfb_placed.def $(TWOLANE_NETLIST)
	@mkdir -p $(CHECKS_DIR)/twolane
	sed '/^ *- u_align\.u_delay\.u_macro /s/( \([0-9]*\) [0-9]* )/( \1 552000 )/' $< > $(CHECKS_DIR)/twolane/band.def
	grep -q '^ *- u_align\.u_delay\.u_macro .*( [0-9]* 552000 )' $(CHECKS_DIR)/twolane/band.def
	! $(MAKE) --no-print-directory floorplan_check_twolane FLOORPLAN_CHECK_TWOLANE_DEF=$(CHECKS_DIR)/twolane/band.def \
		> $(CHECKS_DIR)/twolane/bad_row.log 2>&1
	grep '^FAIL  macro rows .*u_align\.u_delay\.u_macro in the band row, not the north' $(CHECKS_DIR)/twolane/bad_row.log

# SCAN AND RESET CHECKS
# The scan shift check takes the routed netlist once it exists, else the placed one.
SCAN_BENCH = tb/cfb_scan_tb.sv
SCAN_NETLIST ?= $(firstword $(wildcard $(FLOW_DIR)/final.v) $(FLOW_DIR)/cfb_placed.v)
SCAN_REPORT ?= $(FLOW_REPORTS)/scan_chains.rpt
XCHECK_BENCH = tb/cfb_xcheck_tb.sv
XCHECK_RTL ?= $(RTL)
XCHECK_NETLIST ?= $(BUILD)/synth/cfb.v
CHECKS_DIR = $(BUILD)/checks

.PHONY: scan_sim xcheck xcheck-rtl xcheck-netlist

scan_sim: $(SCAN_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	$(call scan_sim_run,$(CHECKS_DIR)/scan_sim.log,$<,+chain_report=$(SCAN_REPORT)) || { tail -n 15 $(CHECKS_DIR)/scan_sim.log; false; }
	grep '^SCAN' $(CHECKS_DIR)/scan_sim.log
	grep -q '^SCAN PASS' $(CHECKS_DIR)/scan_sim.log

# The chains of revision B are those of the base, with some spare flops now in use.
scan_sim_revb: $(REVB_FLOW_DIR)/final.v
	$(MAKE) scan_sim SCAN_NETLIST=$< CHECKS_DIR=$(BUILD)/checks/revb

xcheck: xcheck-rtl xcheck-netlist

# Revision B's patched RTL and its final netlist, in a folder of their own.
xcheck_revb: $(REVB_DIR)/sources.done $(REVB_FLOW_DIR)/final.v
	$(MAKE) xcheck-rtl XCHECK_RTL="$(REVB_RTL)" CHECKS_DIR=$(BUILD)/checks/revb
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(REVB_FLOW_DIR)/final.v CHECKS_DIR=$(BUILD)/checks/revb

xcheck-rtl:
	@mkdir -p $(CHECKS_DIR)
	$(call xcheck_run,$(CHECKS_DIR)/xcheck_rtl.log,$(XCHECK_RTL)) || { tail -n 15 $(CHECKS_DIR)/xcheck_rtl.log; false; }
	grep '^XCHECK' $(CHECKS_DIR)/xcheck_rtl.log
	grep -q '^XCHECK PASS' $(CHECKS_DIR)/xcheck_rtl.log

xcheck-netlist: $(XCHECK_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	$(call xcheck_run,$(CHECKS_DIR)/xcheck_netlist.log,$<) || { tail -n 15 $(CHECKS_DIR)/xcheck_netlist.log; false; }
	grep '^XCHECK' $(CHECKS_DIR)/xcheck_netlist.log
	grep -q '^XCHECK PASS' $(CHECKS_DIR)/xcheck_netlist.log

# OVERFLOW RUN
# A bench run outside sign-off's list, because it takes 36,000 frames: full-scale
# probes, leak 15 and bin 0 loaded, until every correction pass clamps.
OVERFLOW_LOG = $(CHECKS_DIR)/overflow.log

.PHONY: overflow_sim

overflow_sim:
	@mkdir -p $(CHECKS_DIR)
	$(call sim_run,$(OVERFLOW_LOG),+test=overflow +period_ns=13.333) || { tail -n 15 $(OVERFLOW_LOG); false; }
	grep '^BENCH' $(OVERFLOW_LOG) | tail -n 1 | grep -qx 'BENCH PASS'
	! grep -q 'BENCH FAIL' $(OVERFLOW_LOG)

# MULTIPLIER CHECK
# The unit bench compares the lane multiplier with the specification's cmul at
# the clamp edges, at rounding ties and on random operands at full throughput.
# It must fail on a copy whose products wrap instead of clamping.
CMUL_BENCH = tb/cfb_cmul_tb.sv
CMUL_RTL ?= rtl/cfb_cmul.v
CMUL_DIR = $(BUILD)/cmul
CMUL_LOG ?= $(CMUL_DIR)/cmul.log

.PHONY: cmul_check cmul_check_bad

cmul_check:
	@mkdir -p $(CMUL_DIR)
	$(call cmul_run,$(CMUL_LOG),$(CMUL_RTL)) || { grep '^CMUL' $(CMUL_LOG); false; }
	grep '^CMUL' $(CMUL_LOG)
	grep '^CMUL' $(CMUL_LOG) | tail -n 1 | grep -qx 'CMUL PASS'

cmul_check_bad:
	@mkdir -p $(CMUL_DIR)
	sed 's/saturate(\(real\|imag\)_total\[34:14\])/\1_total[31:14]/' rtl/cfb_cmul.v > $(CMUL_DIR)/cfb_cmul_wrap.v
	! cmp -s rtl/cfb_cmul.v $(CMUL_DIR)/cfb_cmul_wrap.v
	$(MAKE) cmul_check CMUL_RTL=$(CMUL_DIR)/cfb_cmul_wrap.v CMUL_LOG=$(CMUL_DIR)/cmul_wrap.log

# RESET-SKEW CHECK
# Each flop of a link end in turn takes the reset early or late, in a bench
# that forces it, and no access or apply may come out that an unskewed reset
# would not give. The same bench must fail on a copy of the handshake that
# decodes busy and done straight from the toggles.
SKEW_BENCH = tb/cfb_reset_skew_tb.sv
SKEW_RTL ?= $(RTL)
SKEW_LOG ?= $(CHECKS_DIR)/reset_skew.log
SKEW_BAD_DIR = $(CHECKS_DIR)/reset_skew_bad

.PHONY: reset_skew reset_skew_bad

reset_skew:
	@mkdir -p $(CHECKS_DIR)
	$(call skew_run,$(SKEW_LOG),$(SKEW_RTL)) || { tail -n 15 $(SKEW_LOG); false; }
	grep '^SKEW' $(SKEW_LOG)
	grep -q '^SKEW PASS' $(SKEW_LOG)

reset_skew_bad:
	rm -rf $(SKEW_BAD_DIR)
	mkdir -p $(SKEW_BAD_DIR)
	cp $(RTL) $(SKEW_BAD_DIR)/
	sed -i -e 's/assign busy = busy_held;/assign busy = request_toggle ^ acknowledge_sync;/' \
		-e 's/assign done = done_held;/assign done = acknowledge_sync ^ acknowledge_seen;/' $(SKEW_BAD_DIR)/cfb_handshake.v
	! cmp -s rtl/cfb_handshake.v $(SKEW_BAD_DIR)/cfb_handshake.v
	$(MAKE) reset_skew SKEW_RTL='$(SKEW_BAD_DIR)/*.v' SKEW_LOG=$(SKEW_BAD_DIR)/reset_skew.log

# CONTINUOUS INTEGRATION
# Every step runs even after a failure, and the script prints the count.
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/sram $(BUILD)/synth $(BUILD)/equiv $(BUILD)/sim

.SECONDARY:

FORCE:
