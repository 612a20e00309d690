# FLOORPLAN CHECK
# The placed DEF against revision D's targets: the base's outline, pins and memories (the
# base's placed DEF as reference), utilization within half a point of 45% counted as the
# base counts it, and the spare plan with its table of cells within reach of each keep-list
# net. Three bad inputs must fail: a netlist of twice the cells (share and utilization), a
# copy of the DEF with the cells that drive the frame's decision nets moved 600 um west, away
# from their spares
# (spare table), and a copy with drive_valid moved along the east edge (reference pins).
REVD_CHECKS = $(BUILD)/checks/revd
REVD_REFERENCE_DEF = $(FLOW_DIR)/cfb_placed.def

.PHONY: floorplan_check_revd floorplan_check_revd_final floorplan_check_revd_bad_share floorplan_check_revd_bad_table \
	floorplan_check_revd_bad_pin revd-tap-check revd-tap-check-bad equiv-revd-revc revd-edges revd-edges-bad

floorplan_check_revd: $(REVD_FLOW_DIR)/cfb_placed.def $(REVD_NETLIST) $(REVD_REFERENCE_DEF)
	FLOW_BUILD=$(abspath $(REVD_FLOW_DIR)) CFB_LANES=$(REVD_LANES) python3 scripts/check_floorplan.py --outline revd \
		--def $(or $(FLOORPLAN_CHECK_REVD_DEF),$<) --config $(REVD_CONFIG) --reference $(REVD_REFERENCE_DEF) \
		--netlist $(or $(FLOORPLAN_CHECK_REVD_NETLIST),$(REVD_NETLIST))

floorplan_check_revd_final: $(REVD_FLOW_DIR)/final.def $(REVD_NETLIST) $(REVD_REFERENCE_DEF)
	$(MAKE) --no-print-directory floorplan_check_revd FLOORPLAN_CHECK_REVD_DEF=$<

floorplan_check_revd_bad_share: $(REVD_FLOW_DIR)/cfb_placed.def $(REVD_NETLIST) $(REVD_REFERENCE_DEF)
	@mkdir -p $(REVD_CHECKS)
	cat $(REVD_NETLIST) $(REVD_NETLIST) > $(REVD_CHECKS)/twice.v
	! $(MAKE) --no-print-directory floorplan_check_revd FLOORPLAN_CHECK_REVD_NETLIST=$(REVD_CHECKS)/twice.v \
		> $(REVD_CHECKS)/bad_share.log 2>&1
	grep '^FAIL  spare area' $(REVD_CHECKS)/bad_share.log
	grep '^FAIL  utilization' $(REVD_CHECKS)/bad_share.log

floorplan_check_revd_bad_table: $(REVD_FLOW_DIR)/cfb_placed.def $(REVD_NETLIST) $(REVD_REFERENCE_DEF) scripts/def_move.py
	@mkdir -p $(REVD_CHECKS)
	python3 scripts/def_move.py $< $(REVD_CHECKS)/moved_decision.def --dx -600 \
		u_align.drive_hold u_align.beat_out u_align.drive_enable
	! $(MAKE) --no-print-directory floorplan_check_revd FLOORPLAN_CHECK_REVD_DEF=$(REVD_CHECKS)/moved_decision.def \
		> $(REVD_CHECKS)/bad_table.log 2>&1
	grep '^FAIL  spare table .*short: frame decision' $(REVD_CHECKS)/bad_table.log

floorplan_check_revd_bad_pin: $(REVD_FLOW_DIR)/cfb_placed.def $(REVD_NETLIST) $(REVD_REFERENCE_DEF)
	@mkdir -p $(REVD_CHECKS)
	awk '/^ *- drive_valid \+ NET/ { moved = 1 } moved && /PLACED|FIXED/ { match($$0, /\( [0-9]+ [0-9]+ \)/); \
		split(substr($$0, RSTART + 2, RLENGTH - 4), at, " "); \
		$$0 = substr($$0, 1, RSTART - 1) "( " at[1] " " at[2] + 6900 " )" substr($$0, RSTART + RLENGTH); moved = 0 } 1' $< \
		> $(REVD_CHECKS)/moved_pin.def
	! cmp -s $< $(REVD_CHECKS)/moved_pin.def
	! $(MAKE) --no-print-directory floorplan_check_revd FLOORPLAN_CHECK_REVD_DEF=$(REVD_CHECKS)/moved_pin.def \
		> $(REVD_CHECKS)/bad_pin.log 2>&1
	grep '^FAIL  reference pins .*differ: drive_valid' $(REVD_CHECKS)/bad_pin.log

# TAP CHECK
# Every keep-list net must be found in the placed and the final layout by name, driven by
# one cell that is not a tie cell. The check must fail on a copy of the placed DEF in which
# CONFIG's read select is renamed.
REVD_TAP_DEFS ?= $(REVD_FLOW_DIR)/cfb_placed.def $(REVD_FLOW_DIR)/final.def
REVD_TAP_LEFS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(REVD_SRAM_LEF)
revd_tap_run = python3 scripts/check_taps.py --taps revd/taps.txt $(addprefix --lef ,$(REVD_TAP_LEFS))

revd-tap-check: $(REVD_TAP_DEFS) $(REVD_TAP_LEFS)
	$(revd_tap_run) $(REVD_TAP_DEFS)

revd-tap-check-bad: $(REVD_FLOW_DIR)/cfb_placed.def $(REVD_TAP_LEFS)
	@mkdir -p $(REVD_CHECKS)
	sed '/^NETS /,/^END NETS/ s/^\( *- \)u_regs\.config_select /\1u_regs.config_select_renamed /' $< > $(REVD_CHECKS)/renamed.def
	! cmp -s $< $(REVD_CHECKS)/renamed.def
	! $(revd_tap_run) $(REVD_CHECKS)/renamed.def > $(REVD_CHECKS)/renamed.log
	grep -x '  FAIL u_regs.config_select: no such net' $(REVD_CHECKS)/renamed.log

# ROLL-IN PROOF
# Revision D's final netlist against revision C's patched RTL, with scan held off: the
# roll-in carries exactly the function that the two metal changes made.
$(BUILD)/equiv/revd-revc/inputs.sha: $(REVD_FLOW_DIR)/final.v $(REVD_NETLIST) $(REVC_DIR)/sources.done FORCE
	$(call stamp,$@,$(REVD_FLOW_DIR)/final.v $(REVD_NETLIST) $(REVC_RTL) $(EQUIV_SCRIPT) $(TOOLS_DIR)/tools.mk,lanes=$(REVD_LANES) scan=1 $$($(EQUIV) --version))

$(BUILD)/equiv/revd-revc/passed: private RTL = $(REVC_RTL)
$(BUILD)/equiv/revd-revc/passed: $(BUILD)/equiv/revd-revc/inputs.sha
	rm -f $@
	$(call equiv_run,$(@D),$(REVD_FLOW_DIR)/final.v,$(REVD_SYNTH_DIR)/stages,$(REVD_LANES),1)
	touch $@

equiv-revd-revc: $(BUILD)/equiv/revd-revc/passed

# DECISION EDGES
# Revision C's decision-edge harness on revision D's RTL, in both simulators. The check
# must stop on a copy of revision D whose interlock synchronizer has one stage.
REVD_EDGES_DIR = $(REVD_DIR)/edges
REVD_EDGES_INPUTS = $(REVD_RTL) $(REVC_EDGES_BENCH) revd/checks.mk $(TOOLS_DIR)/tools.mk

$(REVD_EDGES_DIR)/inputs.sha: $(REVD_DIR)/sources.done FORCE
	$(call stamp,$@,$(REVD_EDGES_INPUTS),$$($(VERILATOR) --version) $$($(SIMULATOR) --version))

$(REVD_EDGES_DIR)/verilator/Vcfb_tb: $(REVD_EDGES_DIR)/inputs.sha
	$(call revc_edges_build,$(@D),$(REVD_RTL))

$(REVD_EDGES_DIR)/verilator/edges.passed: $(REVD_EDGES_DIR)/verilator/Vcfb_tb
	rm -f $@
	$< > $(@D)/edges.log 2>&1 || { grep '^FAIL\|^EDGES\|%Error' $(@D)/edges.log | head -n 20; exit 1; }
	$(call revc_edges_passed,$(@D)/edges.log)
	touch $@

$(REVD_EDGES_DIR)/simulator/edges.passed: private RTL = $(REVD_RTL)
$(REVD_EDGES_DIR)/simulator/edges.passed: private BENCH = $(REVC_EDGES_BENCH)
$(REVD_EDGES_DIR)/simulator/edges.passed: $(REVD_EDGES_DIR)/inputs.sha
	@mkdir -p $(@D)
	rm -f $@
	$(call sim_run,$(@D)/edges.log,) || { grep '^FAIL\|^EDGES' $(@D)/edges.log | head -n 20; exit 1; }
	$(call revc_edges_passed,$(@D)/edges.log)
	touch $@

revd-edges: $(REVD_EDGES_DIR)/verilator/edges.passed $(REVD_EDGES_DIR)/simulator/edges.passed
	@for log in $(REVD_EDGES_DIR)/verilator/edges.log $(REVD_EDGES_DIR)/simulator/edges.log; do \
		echo "$$log:"; grep '^pass \|^EDGES' $$log; \
	done

REVD_EDGES_BAD_DIR = $(REVD_EDGES_DIR)/bad
REVD_EDGES_BAD_RTL = $(addprefix $(REVD_EDGES_BAD_DIR)/rtl/,$(notdir $(REVD_RTL)))

$(REVD_EDGES_BAD_DIR)/inputs.sha: $(REVD_DIR)/sources.done FORCE
	$(call stamp,$@,$(REVD_EDGES_INPUTS),one-stage synchronizer $$($(VERILATOR) --version))

$(REVD_EDGES_BAD_DIR)/Vcfb_tb: $(REVD_EDGES_BAD_DIR)/inputs.sha
	rm -rf $(@D)/rtl
	mkdir -p $(@D)/rtl
	cp $(REVD_RTL) $(@D)/rtl/
	sed -i 's/^\( *assign drive_interlock = \)interlock_on\( & error_any;\)$$/\1u_interlock_sync.stage1\2/' $(@D)/rtl/cfb_regs.v
	grep -qx ' *assign drive_interlock = u_interlock_sync.stage1 & error_any;' $(@D)/rtl/cfb_regs.v
	$(call revc_edges_build,$(@D),$(REVD_EDGES_BAD_RTL))

revd-edges-bad: $(REVD_EDGES_BAD_DIR)/Vcfb_tb
	! $< > $(REVD_EDGES_BAD_DIR)/edges.log 2>&1
	grep -m 1 '^FAIL' $(REVD_EDGES_BAD_DIR)/edges.log \
		| grep -q '^FAIL CONFIG write of INTERLOCK 0 to 1, ORDER set: C1 begins r, .*expected sent, .*seen no beat$$'
	grep -qx 'EDGES FAIL' $(REVD_EDGES_BAD_DIR)/edges.log
	! grep -q '^EDGES PASS' $(REVD_EDGES_BAD_DIR)/edges.log
