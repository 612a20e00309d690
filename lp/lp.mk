LP_DIR = build/lp
LP_SYNTH_DIR = $(LP_DIR)/synth
LP_NETLIST = $(LP_SYNTH_DIR)/cfb.v
LP_CONFIG = lp/config.mk
LP_SDC = constraints/cfb.sdc
LP_FLOW_DIR ?= $(LP_DIR)/flow
LP_RESULTS = $(LP_FLOW_DIR)/results/sky130hd/cfb/base
LP_REPORTS = $(LP_FLOW_DIR)/reports/sky130hd/cfb/base
LP_LOGS = $(LP_FLOW_DIR)/logs/sky130hd/cfb/base
LP_STAMPS = $(LP_FLOW_DIR)/stamps
LP_TIMING = $(LP_FLOW_DIR)/timing
LP_SRAM_LEF = $(LP_FLOW_DIR)/macros/$(FLOW_SRAM).lef
LP_SRAM_LIB = $(LP_FLOW_DIR)/macros/$(FLOW_SRAM).lib

LP_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(LP_CONFIG) CFB_LANES=3 \
	WORK_HOME=$(abspath $(LP_FLOW_DIR)) FLOW_BUILD=$(abspath $(LP_FLOW_DIR)) \
	SYNTH_NETLIST_FILES=$(abspath $(LP_NETLIST)) SDC_FILE=$(abspath $(LP_SDC)) OPENROAD_EXE=$(OPENROAD_EXE)

.PHONY: lp-clock-insertion-cts lp-sources lp-synth lp-floorplan lp-place lp-cts lp-global-route lp-route lp-final \
	lp-timing lp-placed-def lp-picture lp-early lp-equiv-synth lp-equiv-placed \
	lp-equiv-final lp-judge lp-clock-insertion lp-reset-spread lp-scan-sim lp-xcheck

# SOURCES
# The revision's RTL is the patched copy of revision B with the revision's own units laid
# over it, file by file, in a folder of its own; its units never enter rtl/.
LP_UNITS = $(sort $(wildcard lp/rtl/*.v))
LP_RTL_DIR = $(LP_DIR)/rtl
LP_RTL := $(addprefix $(LP_DIR)/,$(RTL)) \
	$(addprefix $(LP_RTL_DIR)/,$(filter-out $(notdir $(RTL)),$(notdir $(LP_UNITS))))

lp-sources: $(LP_DIR)/sources.done

$(LP_DIR)/sources.sha: $(REVB_DIR)/sources.done FORCE
	$(call stamp,$@,$(REVB_RTL) $(REVB_DIR)/design.json $(LP_UNITS) lp/design.py,)

$(LP_DIR)/sources.done: $(LP_DIR)/sources.sha
	rm -f $@
	rm -rf $(LP_RTL_DIR)
	mkdir -p $(LP_RTL_DIR)
	cp $(REVB_RTL) $(LP_RTL_DIR)/
	$(if $(LP_UNITS),cp $(LP_UNITS) $(LP_RTL_DIR)/)
	python3 lp/design.py $(REVB_DIR)/design.json $(LP_DIR)/design.json $(LP_RTL) $(LP_SDC)
	touch $@

$(LP_RTL): $(LP_DIR)/sources.done

# SYNTHESIS
# The revision's RTL, synthesized as the base is against the project's constraints.
$(LP_SYNTH_DIR)/inputs.sha: $(LP_DIR)/sources.done $(SRAM_LIB) $(SRAM_LEF) FORCE
	$(call stamp,$@,$(LP_RTL) $(LP_SDC) $(SYNTH_SCRIPT) $(TOOLS_DIR)/tools.mk $(CELL_LIB),lanes=$(LANES) $$($(SYNTH) --version))

$(LP_NETLIST): private RTL = $(LP_RTL)
$(LP_NETLIST): private SDC = $(LP_SDC)
$(LP_NETLIST): $(LP_SYNTH_DIR)/inputs.sha
	rm -rf $(@D)/stages $@
	$(call synth_run,$(LANES),$(@D))

lp-synth: $(LP_NETLIST)

# SIMULATION
# The locked bench with the revision B patch, unchanged, on the revision's RTL: every run
# must end on BENCH PASS in Verilator and in the simulator. The simulator also runs each
# memory wrapper's select assertion; Verilator is built with assertions on as well.
LP_SIM = $(LP_DIR)/sim

.PHONY: lp-bench lp-bench-verilator lp-bench-simulator lp-lint lp-gate-assert-bad

lp-bench: lp-bench-verilator lp-bench-simulator

lp-bench-verilator: $(foreach run,$(REVB_RUNS),$(LP_SIM)/verilator/$(run).passed)

lp-bench-simulator: $(foreach run,$(REVB_RUNS),$(LP_SIM)/simulator/$(run).passed)

$(LP_SIM)/inputs.sha: $(LP_DIR)/sources.done $(REVB_DIR)/sources.done FORCE
	$(call stamp,$@,$(LP_RTL) $(REVB_BENCH) $(TOOLS_DIR)/tools.mk $(wildcard tests/cases/*),$$($(VERILATOR) --version) $$($(SIMULATOR) --version))

$(LP_SIM)/verilator/Vcfb_tb: $(LP_SIM)/inputs.sha
	@mkdir -p $(@D)
	$(VERILATOR) --binary --timing --assert -Wno-fatal --build-jobs 4 --timescale 1ns/1ps --top-module cfb_tb -Mdir $(@D)/obj \
		$(CELL_MODELS) $(REVB_BENCH) $(LP_RTL) > $(@D)/build.log 2>&1
	cp $(@D)/obj/Vcfb_tb $@

$(LP_SIM)/verilator/%.passed: $(LP_SIM)/verilator/Vcfb_tb
	rm -f $@
	$< $(call bench_args,$*) > $(@D)/$*.log 2>&1
	grep '^BENCH' $(@D)/$*.log | tail -n 1 | grep -qx 'BENCH PASS'
	! grep -q 'BENCH FAIL\|Assertion failed\|clock gate is shut' $(@D)/$*.log
	touch $@

$(LP_SIM)/simulator/%.passed: private RTL = $(LP_RTL)
$(LP_SIM)/simulator/%.passed: private BENCH = $(REVB_BENCH)
$(LP_SIM)/simulator/%.passed: $(LP_SIM)/inputs.sha
	@mkdir -p $(@D)
	rm -f $@
	$(call sim_run,$(@D)/$*.log,$(call bench_args,$*))
	grep '^BENCH' $(@D)/$*.log | tail -n 1 | grep -qx 'BENCH PASS'
	! grep -q 'BENCH FAIL\|clock gate is shut' $(@D)/$*.log
	touch $@

# The select assertion must stop the bench on a copy whose port 0 gate takes a registered
# look-ahead of the select that resets to 0, which keeps the gate shut through the reset
# sweep.
LP_ASSERT_BAD_DIR = $(LP_DIR)/checks/assert_bad

lp-gate-assert-bad: $(LP_DIR)/sources.done $(REVB_DIR)/sources.done
	rm -rf $(LP_ASSERT_BAD_DIR)
	mkdir -p $(LP_ASSERT_BAD_DIR)
	cp $(LP_RTL) $(LP_ASSERT_BAD_DIR)/
	sed -i 's/^    wire clock0_enable = enable;/    reg clock0_enable = 1'"'"'b0;\n    always @(posedge clk) clock0_enable <= enable;/' \
		$(LP_ASSERT_BAD_DIR)/cfb_sram.v
	! cmp -s $(LP_RTL_DIR)/cfb_sram.v $(LP_ASSERT_BAD_DIR)/cfb_sram.v
	! $(MAKE) --no-print-directory $(LP_ASSERT_BAD_DIR)/run.passed LP_ASSERT_RTL='$(LP_ASSERT_BAD_DIR)/*.v' \
		> $(LP_ASSERT_BAD_DIR)/make.log 2>&1
	grep -m 1 'clock gate is shut' $(LP_ASSERT_BAD_DIR)/run.log

$(LP_ASSERT_BAD_DIR)/run.passed: private RTL = $(LP_ASSERT_RTL)
$(LP_ASSERT_BAD_DIR)/run.passed: private BENCH = $(REVB_BENCH)
$(LP_ASSERT_BAD_DIR)/run.passed:
	$(call sim_run,$(@D)/run.log,+test=workload +period_ns=13.333)
	! grep -q 'clock gate is shut' $(@D)/run.log
	touch $@

# LINT
lp-lint: private RTL = $(LP_RTL)
lp-lint: $(LP_DIR)/sources.done
	$(VERILATOR) --lint-only -Wall -Wno-DECLFILENAME --top-module cfb $(CELL_MODELS) $(SRAM_MODEL) $(LP_RTL)
	$(lint_run)

# MACRO VIEWS
# The same run-time copies as the base's, in the revision's folder.
$(LP_SRAM_LEF): $(FLOW_SRAM_VIEWS)/lef/$(FLOW_SRAM).lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(LP_SRAM_LIB): $(FLOW_SRAM_VIEWS)/lib/$(FLOW_SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# STAGE STAMPS
# As for the base: each stamp holds the content of what its stage reads, here the
# revision's settings and hooks and the base scripts that it reads unchanged.
lp_section = awk -v first='$(1)' -v last='$(2)' '/^\# [A-Z ]+$$/ { section = substr($$0, 3) } \
	section == first { on = 1 } section == last { on = 0 } on' $(LP_CONFIG)

LP_FLOORPLAN_FILES = $(LP_NETLIST) $(LP_SDC) $(LP_SRAM_LEF) $(LP_SRAM_LIB) tools/tools.mk \
	flow/routing_layers.tcl flow/macros.tcl flow/macro_rows.tcl flow/pins.tcl flow/tapcell.tcl \
	flow/pdn.tcl flow/pdn_pins.tcl flow/scan_swap.tcl
LP_PLACE_FILES = flow/global_place_hook.tcl flow/checks.tcl lp/checks.tcl flow/sdc_check.tcl flow/padding.tcl \
	flow/detail_place_hook.tcl lp/spares_chains.tcl
LP_CTS_FILES = twolane/cts_setup.tcl flow/cts_setup.tcl flow/macro_rows.tcl flow/cts_repair.tcl flow/port_buffers.tcl flow/test_controls.tcl
LP_GRT_FILES = fast/global_route_hook.tcl tb/cfb_reset_skew_tb.sv flow/global_route_setup.tcl flow/antenna_repair.tcl \
	flow/test_controls.tcl flow/padding.tcl
LP_DRT_FILES = flow/padding.tcl

$(LP_STAMPS)/floorplan: FORCE $(LP_FLOORPLAN_FILES)
	$(call write_stamp,sha256sum $(LP_FLOORPLAN_FILES); \
		awk '/^\# PLACEMENT$$/ { exit } 1' $(LP_CONFIG))

$(LP_STAMPS)/place: FORCE $(LP_PLACE_FILES)
	$(call write_stamp,sha256sum $(LP_PLACE_FILES); $(call lp_section,PLACEMENT,CLOCK TREE))

$(LP_STAMPS)/cts: FORCE $(LP_CTS_FILES)
	$(call write_stamp,sha256sum $(LP_CTS_FILES); $(call lp_section,CLOCK TREE,GLOBAL ROUTE))

$(LP_STAMPS)/global_route: FORCE $(LP_GRT_FILES)
	$(call write_stamp,sha256sum $(LP_GRT_FILES); $(call lp_section,GLOBAL ROUTE,DETAILED ROUTE))

$(LP_STAMPS)/detailed_route: FORCE $(LP_DRT_FILES)
	$(call write_stamp,sha256sum $(LP_DRT_FILES); $(call lp_section,DETAILED ROUTE,FILL))

$(LP_STAMPS)/fill: FORCE
	$(call write_stamp,$(call lp_section,FILL,FINISH))

$(LP_STAMPS)/finish: FORCE
	$(call write_stamp,$(call lp_section,FINISH,END))

# STAGES
$(LP_RESULTS)/2_floorplan.odb: $(LP_STAMPS)/floorplan
	mkdir -p $(LP_RESULTS)
	cp $(LP_NETLIST) $(LP_RESULTS)/1_2_yosys.v
	cp $(LP_SDC) $(LP_RESULTS)/1_2_yosys.sdc
	$(LP_FLOW_MAKE) do-1_synth do-floorplan

$(LP_RESULTS)/3_3_place_gp.odb: $(LP_RESULTS)/2_floorplan.odb $(LP_STAMPS)/place
	$(LP_FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(LP_RESULTS)/3_place.odb: $(LP_RESULTS)/3_3_place_gp.odb
	$(LP_FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(LP_RESULTS)/4_cts.odb: $(LP_RESULTS)/3_place.odb $(LP_STAMPS)/cts
	$(LP_FLOW_MAKE) do-cts

$(LP_RESULTS)/5_1_grt.odb: $(LP_RESULTS)/4_cts.odb $(LP_STAMPS)/global_route
	$(LP_FLOW_MAKE) do-5_1_grt

$(LP_RESULTS)/5_2_route.odb: $(LP_RESULTS)/5_1_grt.odb $(LP_STAMPS)/detailed_route
	$(LP_FLOW_MAKE) do-5_2_route

$(LP_RESULTS)/5_route.odb: $(LP_RESULTS)/5_2_route.odb $(LP_STAMPS)/fill
	$(LP_FLOW_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc

$(LP_RESULTS)/6_final.odb: $(LP_RESULTS)/5_route.odb $(LP_STAMPS)/finish
	$(LP_FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(LP_RESULTS)/6_final.def $(LP_RESULTS)/6_final.v: $(LP_RESULTS)/6_final.odb

$(LP_RESULTS)/6_final.gds: $(LP_RESULTS)/6_final.odb $(LP_SRAM_LEF)
	$(LP_FLOW_MAKE) do-gds

lp-floorplan: $(LP_RESULTS)/2_floorplan.odb
lp-place: $(LP_RESULTS)/3_place.odb
lp-cts: $(LP_RESULTS)/4_cts.odb

lp-global-route: $(LP_RESULTS)/5_1_grt.odb
	@grep -h -A 9 'Final congestion report' $(LP_LOGS)/5_1_grt.log
	@grep -h 'net violations' $(LP_LOGS)/5_1_grt.log | tail -n 1

lp-route: $(LP_RESULTS)/5_route.odb

# FINAL FILES
$(LP_FLOW_DIR)/final.gds: $(LP_RESULTS)/6_final.gds flow/gds_pins.py
	$(FLOW_PYTHON) flow/gds_pins.py $< $@ cfb

$(LP_FLOW_DIR)/final.def: $(LP_RESULTS)/6_final.def
	cp $< $@

$(LP_FLOW_DIR)/final.v: $(LP_RESULTS)/6_final.v
	cp $< $@

$(LP_FLOW_DIR)/final.odb: $(LP_RESULTS)/6_final.odb
	cp $< $@

# SIGN-OFF TIMING
# Each mode and corner in a session of its own, from the kit's extraction rules, as for the
# base.
$(LP_TIMING)/summary.txt: FLOW_SDC = $(LP_SDC)
$(eval $(call signoff_timing,$(LP_FLOW_DIR)))

lp-timing: $(LP_TIMING)/summary.txt
	@cat $<

lp-final: $(LP_FLOW_DIR)/final.gds $(LP_FLOW_DIR)/final.def $(LP_FLOW_DIR)/final.v \
	$(LP_FLOW_DIR)/final.odb lp-timing

# PLACED VIEWS
$(LP_FLOW_DIR)/cfb_placed.def: $(LP_RESULTS)/3_place.odb flow/write_def.tcl
	DB=$< DEF=$@ NETLIST=$(LP_FLOW_DIR)/cfb_placed.v $(OPENROAD_EXE) -exit -no_splash -threads 4 flow/write_def.tcl

$(LP_FLOW_DIR)/cfb_placed.v: $(LP_FLOW_DIR)/cfb_placed.def

lp-placed-def: $(LP_FLOW_DIR)/cfb_placed.def

$(LP_FLOW_DIR)/cfb_placed.png: $(LP_FLOW_DIR)/cfb_placed.def $(LP_SRAM_LEF) flow/picture.tcl
	DEF=$< PNG=$@ SRAM_LEF=$(LP_SRAM_LEF) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 4 flow/picture.tcl

lp-picture: $(LP_FLOW_DIR)/cfb_placed.png

lp-early: $(LP_FLOW_DIR)/cfb_placed.def $(LP_NETLIST)
	signoff run signoff/cfb_lp.toml --early $< --out build/signoff-early-lp

# EQUIVALENCE
# The revision's synthesized, placed and final netlists against the patched RTL, the
# last two with scan held off.
define lp_equiv
$(BUILD)/equiv/lp-$(1)/inputs.sha: $(2) $(LP_NETLIST) $(LP_DIR)/sources.done FORCE
	$$(call stamp,$$@,$(2) $(LP_NETLIST) $$(LP_RTL) $$(EQUIV_SCRIPT) $$(TOOLS_DIR)/tools.mk,lanes=$$(LANES) scan=$(3) $$$$($$(EQUIV) --version))

$(BUILD)/equiv/lp-$(1)/passed: private RTL = $$(LP_RTL)
$(BUILD)/equiv/lp-$(1)/passed: $(BUILD)/equiv/lp-$(1)/inputs.sha
	rm -f $$@
	$$(call equiv_run,$$(@D),$(2),$(LP_SYNTH_DIR)/stages,$$(LANES),$(3))
	touch $$@

lp-equiv-$(1): $(BUILD)/equiv/lp-$(1)/passed
endef

$(eval $(call lp_equiv,synth,$(LP_NETLIST),0))
$(eval $(call lp_equiv,placed,$(LP_FLOW_DIR)/cfb_placed.v,1))
$(eval $(call lp_equiv,final,$(LP_FLOW_DIR)/final.v,1))

# CLOCK INSERTION AND RESET SPREAD
# The memories' port 1 clocks stop at their shut gates and are listed by name.
lp-clock-insertion lp-clock-insertion-cts: export CLOCK_STOPPED = clk1
lp-clock-insertion-cts: FLOW_SDC = $(LP_SDC)
lp-clock-insertion-cts: $(LP_RESULTS)/4_cts.odb
	$(call clock_insertion_run,$<,$(LP_REPORTS)/clock_insertion)

lp-clock-insertion: FLOW_SDC = $(LP_SDC)
lp-clock-insertion: $(LP_FLOW_DIR)/final.odb $(foreach corner,$(TIMING_CORNERS),$(LP_TIMING)/$(corner).spef)
	$(call clock_insertion_run,$<,$(LP_TIMING)/clock_insertion,$(LP_TIMING))

$(LP_TIMING)/reset_spread_%.txt: $(LP_FLOW_DIR)/final.odb $(LP_TIMING)/%.spef flow/reset_spread.tcl \
		flow/corner_session.tcl $(LP_SDC) $(FLOW_SRAM_LIB) $(RESET_SPREAD_BENCH)
	rm -f $@
	@log=$$(CORNER=$* DB=$(LP_FLOW_DIR)/final.odb SPEF=$(LP_TIMING)/$*.spef SDC=$(LP_SDC) SRAM_LIB=$(FLOW_SRAM_LIB) \
		BENCH=$(RESET_SPREAD_BENCH) REPORT=$@ $(OPENROAD_EXE) -exit -no_splash -threads 4 flow/reset_spread.tcl 2>&1) || \
		{ echo "$$log" | grep -v '^read \|generated-by\|INFO' | tail -n 20; rm -f $@; exit 1; }
	test -s $@

LP_RESET_SPREAD = $(foreach corner,$(TIMING_CORNERS),$(LP_TIMING)/reset_spread_$(corner).txt)

lp-reset-spread: $(LP_RESET_SPREAD)
	@for report in $^; do sed -n '/^group/,$$p' $$report; echo; done
	! grep -h 'WIDER than' $^

# SCAN SHIFT AND FOUR-STATE RESET ON THE FINAL NETLIST
lp-scan-sim: $(LP_FLOW_DIR)/final.v
	$(MAKE) scan_sim SCAN_NETLIST=$< SCAN_REPORT=$(LP_REPORTS)/scan_chains.rpt CHECKS_DIR=$(BUILD)/checks/lp

lp-xcheck: $(LP_DIR)/sources.done $(LP_FLOW_DIR)/final.v
	$(MAKE) xcheck-rtl XCHECK_RTL="$(LP_RTL)" CHECKS_DIR=$(BUILD)/checks/lp
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(LP_FLOW_DIR)/final.v CHECKS_DIR=$(BUILD)/checks/lp

# GLOBAL-ROUTE FIGURES
# Each idea is judged at global route before any detailed route: overflow and wire length
# from the router, and per mode the worst setup slack at ss and hold slack at ff on
# global-route parasitics, each in a session of its own, with the memories' supply check.
LP_JUDGE = $(LP_FLOW_DIR)/judge
LP_JUDGE_RUN = SDC=$(LP_SDC) SRAM_LIB=$(LP_SRAM_LIB) ROUTING_LAYERS=flow/global_route_setup.tcl \
	CFB_PADDING_TCL=flow/padding.tcl MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 MIN_CLK_ROUTING_LAYER=met3 \
	$(OPENROAD_EXE) -exit -no_splash -threads 4 flow/compact/judge.tcl

$(LP_JUDGE)/summary.txt: $(LP_RESULTS)/5_1_grt.odb flow/compact/judge.tcl flow/global_route_setup.tcl $(LP_SDC)
	mkdir -p $(@D)
	{ grep -h -A 9 'Final congestion report' $(LP_LOGS)/5_1_grt.log | tail -n 7; \
	  grep -h 'GRT-0018' $(LP_LOGS)/5_1_grt.log | tail -n 1; \
	  for mode in $(TIMING_MODES); do for corner in slow fast; do \
		DB=$< MODE=$$mode CORNER=$$corner REPORT_PREFIX=$(@D)/$$mode-$$corner $(LP_JUDGE_RUN) > $(@D)/$$mode-$$corner.log 2>&1 || exit 1; \
		grep '^JUDGE' $(@D)/$$mode-$$corner.log || exit 1; \
	  done; done; } > $@.new
	mv $@.new $@

lp-judge: $(LP_JUDGE)/summary.txt
	@cat $<

# HAND-OFF VIEWS
# The same views as for the other configurations, from the revision's final database. The
# rules take the SDC and the folder when they are defined, so the revision's are set around
# them.
LP_HANDOFF_DIR = $(HANDOFF_DIR)/lp-views
HANDOFF_SAVED_DIR := $(HANDOFF_DIR)
HANDOFF_SAVED_SDC := $(FLOW_SDC)
HANDOFF_DIR := $(LP_HANDOFF_DIR)
FLOW_SDC := $(LP_SDC)

$(HANDOFF_DIR)/work/views.sdc: $(LP_SDC)
	mkdir -p $(@D)
	sed '/^ *set_driving_cell/d' $< > $@

$(eval $(call handoff_revision,lp,$(LP_FLOW_DIR)))

HANDOFF_DIR := $(HANDOFF_SAVED_DIR)
FLOW_SDC := $(HANDOFF_SAVED_SDC)
LP_LEF = $(LP_HANDOFF_DIR)/lp/cfb.lef

handoff: handoff-lp

# DROP-IN PINS
# Every pin of the revision's abstract must equal the base's in name, direction, layer and
# position. The check must fail on a copy with one pin moved by a track.
LP_PINS_BAD = $(LP_DIR)/checks/pins_bad

.PHONY: lp-pins lp-pins-bad

lp-pins: $(HANDOFF_DIR)/base/cfb.lef $(LP_LEF) scripts/compare_pins.py $(FLOW_DIR)/final.def $(LP_FLOW_DIR)/final.def
	python3 scripts/compare_pins.py $(HANDOFF_DIR)/base/cfb.lef $(LP_LEF)
	grep ' sky130_sram_[^ ]* + FIXED ' $(FLOW_DIR)/final.def > $(LP_DIR)/memories_base.txt
	grep ' sky130_sram_[^ ]* + FIXED ' $(LP_FLOW_DIR)/final.def > $(LP_DIR)/memories_lp.txt
	test $$(wc -l < $(LP_DIR)/memories_base.txt) -eq 10
	diff $(LP_DIR)/memories_base.txt $(LP_DIR)/memories_lp.txt
	@echo "MEMORIES EQUAL: the 10 memories at the base's positions and orientations"

lp-pins-bad: $(HANDOFF_DIR)/base/cfb.lef $(LP_LEF) scripts/compare_pins.py
	mkdir -p $(LP_PINS_BAD)
	awk '/^ *PIN drive_valid/ { moved = 1 } moved && $$1 == "RECT" { $$3 += 0.46; $$5 += 0.46; moved = 0 } 1' $(LP_LEF) \
		> $(LP_PINS_BAD)/moved.lef
	! cmp -s $(LP_LEF) $(LP_PINS_BAD)/moved.lef
	! python3 scripts/compare_pins.py $(HANDOFF_DIR)/base/cfb.lef $(LP_PINS_BAD)/moved.lef > $(LP_PINS_BAD)/moved.log
	grep -x 'PINS DIFFER: 1 of 181 pins' $(LP_PINS_BAD)/moved.log
	grep '^DIFFERS drive_valid' $(LP_PINS_BAD)/moved.log

# POWER
# Sign-off's power check alone on the revision's final layout, in a folder of its own, and
# the breakdown of that run and of the base's whole sign-off run.
LP_POWER_OUT = $(BUILD)/signoff-power-lp

.PHONY: lp-power lp-power-breakdown

lp-power: $(LP_FLOW_DIR)/final.def $(LP_FLOW_DIR)/final.gds $(LP_NETLIST)
	signoff run signoff/cfb_lp.toml --only power --out $(LP_POWER_OUT)
	python3 scripts/power_breakdown.py $(LP_POWER_OUT)

lp-power-breakdown:
	python3 scripts/power_breakdown.py $(BUILD)/signoff
	python3 scripts/power_breakdown.py $(BUILD)/signoff-lp

-include lp/checks.mk

# ROUTED PICTURE
# The final layout drawn as the placed one is, for the run record.
$(LP_FLOW_DIR)/cfb_routed.png: $(LP_FLOW_DIR)/final.def $(LP_SRAM_LEF) flow/picture.tcl
	DEF=$< PNG=$@ SRAM_LEF=$(LP_SRAM_LEF) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 4 flow/picture.tcl

.PHONY: lp-routed-picture

lp-routed-picture: $(LP_FLOW_DIR)/cfb_routed.png

# MEMORY PATHS
# The worst path at the memories' port 0 inputs, the clock gates' enables and the read
# data, at ss, tt and ff on the final layout.
.PHONY: lp-memory-paths

lp-memory-paths: $(LP_FLOW_DIR)/final.odb $(foreach corner,$(TIMING_CORNERS),$(LP_TIMING)/$(corner).spef) lp/memory_paths.tcl
	for corner in $(TIMING_CORNERS); do \
		CORNER=$$corner DB=$< SDC=$(LP_SDC) SRAM_LIB=$(LP_SRAM_LIB) SPEF=$(LP_TIMING)/$$corner.spef \
			$(OPENROAD_EXE) -exit -no_splash -threads 4 lp/memory_paths.tcl > $(LP_TIMING)/memory_paths_$$corner.txt 2>&1 || exit 1; \
		grep '^MEMORY' $(LP_TIMING)/memory_paths_$$corner.txt | sed "s/^/$$corner /"; \
		! grep -q '^MEMORY .* none' $(LP_TIMING)/memory_paths_$$corner.txt || exit 1; \
	done
