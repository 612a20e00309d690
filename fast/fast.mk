FAST_DIR = build/fast
FAST_SYNTH_DIR = $(FAST_DIR)/synth
FAST_NETLIST = $(FAST_SYNTH_DIR)/cfb.v
FAST_CONFIG = fast/config.mk
FAST_SDC = fast/cfb_fast.sdc
FAST_FLOW_DIR ?= $(FAST_DIR)/flow
FAST_RESULTS = $(FAST_FLOW_DIR)/results/sky130hd/cfb/base
FAST_REPORTS = $(FAST_FLOW_DIR)/reports/sky130hd/cfb/base
FAST_LOGS = $(FAST_FLOW_DIR)/logs/sky130hd/cfb/base
FAST_STAMPS = $(FAST_FLOW_DIR)/stamps
FAST_TIMING = $(FAST_FLOW_DIR)/timing
FAST_SRAM_LEF = $(FAST_FLOW_DIR)/macros/$(FLOW_SRAM).lef
FAST_SRAM_LIB = $(FAST_FLOW_DIR)/macros/$(FLOW_SRAM).lib

FAST_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FAST_CONFIG) CFB_LANES=3 \
	WORK_HOME=$(abspath $(FAST_FLOW_DIR)) FLOW_BUILD=$(abspath $(FAST_FLOW_DIR)) \
	SYNTH_NETLIST_FILES=$(abspath $(FAST_NETLIST)) SDC_FILE=$(abspath $(FAST_SDC)) OPENROAD_EXE=$(OPENROAD_EXE)

.PHONY: fast-sources fast-synth fast-floorplan fast-place fast-cts fast-global-route fast-route fast-final \
	fast-timing fast-placed-def fast-picture fast-early fast-equiv-synth fast-equiv-placed \
	fast-equiv-final fast-judge fast-clock-insertion fast-reset-spread fast-scan-sim fast-xcheck

# SOURCES
# The grade's RTL is the patched copy of revision B with the grade's own units laid over
# it, file by file, in a folder of its own; the grade's units never enter rtl/.
FAST_UNITS = $(sort $(wildcard fast/rtl/*.v))
FAST_RTL_DIR = $(FAST_DIR)/rtl
FAST_RTL := $(addprefix $(FAST_DIR)/,$(RTL)) \
	$(addprefix $(FAST_RTL_DIR)/,$(filter-out $(notdir $(RTL)),$(notdir $(FAST_UNITS))))

fast-sources: $(FAST_DIR)/sources.done

$(FAST_DIR)/sources.sha: $(REVB_DIR)/sources.done FORCE
	$(call stamp,$@,$(REVB_RTL) $(REVB_DIR)/design.json $(FAST_UNITS) fast/design.py,)

$(FAST_DIR)/sources.done: $(FAST_DIR)/sources.sha
	rm -f $@
	rm -rf $(FAST_RTL_DIR)
	mkdir -p $(FAST_RTL_DIR)
	cp $(REVB_RTL) $(FAST_RTL_DIR)/
	$(if $(FAST_UNITS),cp $(FAST_UNITS) $(FAST_RTL_DIR)/)
	python3 fast/design.py $(REVB_DIR)/design.json $(FAST_DIR)/design.json $(FAST_RTL) $(FAST_SDC)
	touch $@

$(FAST_RTL): $(FAST_DIR)/sources.done

# SYNTHESIS
# The grade's RTL, synthesized as the base is against the grade's constraints.
$(FAST_SYNTH_DIR)/inputs.sha: $(FAST_DIR)/sources.done $(SRAM_LIB) $(SRAM_LEF) FORCE
	$(call stamp,$@,$(FAST_RTL) $(FAST_SDC) $(SYNTH_SCRIPT) $(TOOLS_DIR)/tools.mk $(CELL_LIB),lanes=$(LANES) $$($(SYNTH) --version))

$(FAST_NETLIST): private RTL = $(FAST_RTL)
$(FAST_NETLIST): private SDC = $(FAST_SDC)
$(FAST_NETLIST): $(FAST_SYNTH_DIR)/inputs.sha
	rm -rf $(@D)/stages $@
	$(call synth_run,$(LANES),$(@D))

fast-synth: $(FAST_NETLIST)

# MACRO VIEWS
# The same run-time copies as the base's, in the grade's folder.
$(FAST_SRAM_LEF): $(FLOW_SRAM_VIEWS)/lef/$(FLOW_SRAM).lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(FAST_SRAM_LIB): $(FLOW_SRAM_VIEWS)/lib/$(FLOW_SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# STAGE STAMPS
# As for the base: each stamp holds the content of what its stage reads, here the
# grade's settings and hooks and the base scripts that it reads unchanged.
fast_section = awk -v first='$(1)' -v last='$(2)' '/^\# [A-Z ]+$$/ { section = substr($$0, 3) } \
	section == first { on = 1 } section == last { on = 0 } on' $(FAST_CONFIG)

FAST_FLOORPLAN_FILES = $(FAST_NETLIST) $(FAST_SDC) $(FAST_SRAM_LEF) $(FAST_SRAM_LIB) tools/tools.mk \
	flow/routing_layers.tcl flow/macros.tcl flow/macro_rows.tcl flow/pins.tcl flow/tapcell.tcl \
	flow/pdn.tcl flow/pdn_pins.tcl flow/scan_swap.tcl
FAST_PLACE_FILES = flow/global_place_hook.tcl flow/checks.tcl flow/sdc_check.tcl flow/padding.tcl \
	flow/detail_place_hook.tcl fast/spares_chains.tcl
FAST_CTS_FILES = flow/cts_setup.tcl flow/macro_rows.tcl flow/cts_repair.tcl flow/port_buffers.tcl flow/test_controls.tcl
FAST_GRT_FILES = fast/global_route_hook.tcl tb/cfb_reset_skew_tb.sv flow/global_route_setup.tcl flow/antenna_repair.tcl \
	flow/test_controls.tcl flow/padding.tcl
FAST_DRT_FILES = flow/padding.tcl

$(FAST_STAMPS)/floorplan: FORCE $(FAST_FLOORPLAN_FILES)
	$(call write_stamp,sha256sum $(FAST_FLOORPLAN_FILES); \
		awk '/^\# PLACEMENT$$/ { exit } 1' $(FAST_CONFIG))

$(FAST_STAMPS)/place: FORCE $(FAST_PLACE_FILES)
	$(call write_stamp,sha256sum $(FAST_PLACE_FILES); $(call fast_section,PLACEMENT,CLOCK TREE))

$(FAST_STAMPS)/cts: FORCE $(FAST_CTS_FILES)
	$(call write_stamp,sha256sum $(FAST_CTS_FILES); $(call fast_section,CLOCK TREE,GLOBAL ROUTE))

$(FAST_STAMPS)/global_route: FORCE $(FAST_GRT_FILES)
	$(call write_stamp,sha256sum $(FAST_GRT_FILES); $(call fast_section,GLOBAL ROUTE,DETAILED ROUTE))

$(FAST_STAMPS)/detailed_route: FORCE $(FAST_DRT_FILES)
	$(call write_stamp,sha256sum $(FAST_DRT_FILES); $(call fast_section,DETAILED ROUTE,FILL))

$(FAST_STAMPS)/fill: FORCE
	$(call write_stamp,$(call fast_section,FILL,FINISH))

$(FAST_STAMPS)/finish: FORCE
	$(call write_stamp,$(call fast_section,FINISH,END))

# STAGES
$(FAST_RESULTS)/2_floorplan.odb: $(FAST_STAMPS)/floorplan
	mkdir -p $(FAST_RESULTS)
	cp $(FAST_NETLIST) $(FAST_RESULTS)/1_2_yosys.v
	cp $(FAST_SDC) $(FAST_RESULTS)/1_2_yosys.sdc
	$(FAST_FLOW_MAKE) do-1_synth do-floorplan

$(FAST_RESULTS)/3_3_place_gp.odb: $(FAST_RESULTS)/2_floorplan.odb $(FAST_STAMPS)/place
	$(FAST_FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FAST_RESULTS)/3_place.odb: $(FAST_RESULTS)/3_3_place_gp.odb
	$(FAST_FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(FAST_RESULTS)/4_cts.odb: $(FAST_RESULTS)/3_place.odb $(FAST_STAMPS)/cts
	$(FAST_FLOW_MAKE) do-cts

$(FAST_RESULTS)/5_1_grt.odb: $(FAST_RESULTS)/4_cts.odb $(FAST_STAMPS)/global_route
	$(FAST_FLOW_MAKE) do-5_1_grt

$(FAST_RESULTS)/5_2_route.odb: $(FAST_RESULTS)/5_1_grt.odb $(FAST_STAMPS)/detailed_route
	$(FAST_FLOW_MAKE) do-5_2_route

$(FAST_RESULTS)/5_route.odb: $(FAST_RESULTS)/5_2_route.odb $(FAST_STAMPS)/fill
	$(FAST_FLOW_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc

$(FAST_RESULTS)/6_final.odb: $(FAST_RESULTS)/5_route.odb $(FAST_STAMPS)/finish
	$(FAST_FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(FAST_RESULTS)/6_final.def $(FAST_RESULTS)/6_final.v: $(FAST_RESULTS)/6_final.odb

$(FAST_RESULTS)/6_final.gds: $(FAST_RESULTS)/6_final.odb $(FAST_SRAM_LEF)
	$(FAST_FLOW_MAKE) do-gds

fast-floorplan: $(FAST_RESULTS)/2_floorplan.odb
fast-place: $(FAST_RESULTS)/3_place.odb
fast-cts: $(FAST_RESULTS)/4_cts.odb

fast-global-route: $(FAST_RESULTS)/5_1_grt.odb
	@grep -h -A 9 'Final congestion report' $(FAST_LOGS)/5_1_grt.log
	@grep -h 'net violations' $(FAST_LOGS)/5_1_grt.log | tail -n 1

fast-route: $(FAST_RESULTS)/5_route.odb

# FINAL FILES
$(FAST_FLOW_DIR)/final.gds: $(FAST_RESULTS)/6_final.gds flow/gds_pins.py
	$(FLOW_PYTHON) flow/gds_pins.py $< $@ cfb

$(FAST_FLOW_DIR)/final.def: $(FAST_RESULTS)/6_final.def
	cp $< $@

$(FAST_FLOW_DIR)/final.v: $(FAST_RESULTS)/6_final.v
	cp $< $@

$(FAST_FLOW_DIR)/final.odb: $(FAST_RESULTS)/6_final.odb
	cp $< $@

# SIGN-OFF TIMING
# Each mode and corner in a session of its own, from the kit's extraction rules, as for the
# base, against the grade's constraints.
$(FAST_TIMING)/summary.txt: FLOW_SDC = $(FAST_SDC)
$(eval $(call signoff_timing,$(FAST_FLOW_DIR)))

fast-timing: $(FAST_TIMING)/summary.txt
	@cat $<

fast-final: $(FAST_FLOW_DIR)/final.gds $(FAST_FLOW_DIR)/final.def $(FAST_FLOW_DIR)/final.v \
	$(FAST_FLOW_DIR)/final.odb fast-timing

# PLACED VIEWS
$(FAST_FLOW_DIR)/cfb_placed.def: $(FAST_RESULTS)/3_place.odb flow/write_def.tcl
	DB=$< DEF=$@ NETLIST=$(FAST_FLOW_DIR)/cfb_placed.v $(OPENROAD_EXE) -exit -no_splash -threads 4 flow/write_def.tcl

$(FAST_FLOW_DIR)/cfb_placed.v: $(FAST_FLOW_DIR)/cfb_placed.def

fast-placed-def: $(FAST_FLOW_DIR)/cfb_placed.def

$(FAST_FLOW_DIR)/cfb_placed.png: $(FAST_FLOW_DIR)/cfb_placed.def $(FAST_SRAM_LEF) flow/picture.tcl
	DEF=$< PNG=$@ SRAM_LEF=$(FAST_SRAM_LEF) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 4 flow/picture.tcl

fast-picture: $(FAST_FLOW_DIR)/cfb_placed.png

fast-early: $(FAST_FLOW_DIR)/cfb_placed.def $(FAST_NETLIST)
	signoff run signoff/cfb_fast.toml --early $< --out build/signoff-early-fast

# EQUIVALENCE
# The grade's synthesized, placed and final netlists against the patched RTL, the
# last two with scan held off.
define fast_equiv
$(BUILD)/equiv/fast-$(1)/inputs.sha: $(2) $(FAST_NETLIST) $(FAST_DIR)/sources.done FORCE
	$$(call stamp,$$@,$(2) $(FAST_NETLIST) $$(FAST_RTL) $$(EQUIV_SCRIPT) $$(TOOLS_DIR)/tools.mk,lanes=$$(LANES) scan=$(3) $$$$($$(EQUIV) --version))

$(BUILD)/equiv/fast-$(1)/passed: private RTL = $$(FAST_RTL)
$(BUILD)/equiv/fast-$(1)/passed: $(BUILD)/equiv/fast-$(1)/inputs.sha
	rm -f $$@
	$$(call equiv_run,$$(@D),$(2),$(FAST_SYNTH_DIR)/stages,$$(LANES),$(3))
	touch $$@

fast-equiv-$(1): $(BUILD)/equiv/fast-$(1)/passed
endef

$(eval $(call fast_equiv,synth,$(FAST_NETLIST),0))
$(eval $(call fast_equiv,placed,$(FAST_FLOW_DIR)/cfb_placed.v,1))
$(eval $(call fast_equiv,final,$(FAST_FLOW_DIR)/final.v,1))

# CLOCK INSERTION AND RESET SPREAD
fast-clock-insertion: FLOW_SDC = $(FAST_SDC)
fast-clock-insertion: $(FAST_FLOW_DIR)/final.odb $(foreach corner,$(TIMING_CORNERS),$(FAST_TIMING)/$(corner).spef)
	$(call clock_insertion_run,$<,$(FAST_TIMING)/clock_insertion,$(FAST_TIMING))

$(FAST_TIMING)/reset_spread_%.txt: $(FAST_FLOW_DIR)/final.odb $(FAST_TIMING)/%.spef flow/reset_spread.tcl \
		flow/corner_session.tcl $(FAST_SDC) $(FLOW_SRAM_LIB) $(RESET_SPREAD_BENCH)
	rm -f $@
	@log=$$(CORNER=$* DB=$(FAST_FLOW_DIR)/final.odb SPEF=$(FAST_TIMING)/$*.spef SDC=$(FAST_SDC) SRAM_LIB=$(FLOW_SRAM_LIB) \
		BENCH=$(RESET_SPREAD_BENCH) REPORT=$@ $(OPENROAD_EXE) -exit -no_splash -threads 4 flow/reset_spread.tcl 2>&1) || \
		{ echo "$$log" | grep -v '^read \|generated-by\|INFO' | tail -n 20; rm -f $@; exit 1; }
	test -s $@

FAST_RESET_SPREAD = $(foreach corner,$(TIMING_CORNERS),$(FAST_TIMING)/reset_spread_$(corner).txt)

fast-reset-spread: $(FAST_RESET_SPREAD)
	@for report in $^; do sed -n '/^group/,$$p' $$report; echo; done
	! grep -h 'WIDER than' $^

# SCAN SHIFT AND FOUR-STATE RESET ON THE FINAL NETLIST
fast-scan-sim: $(FAST_FLOW_DIR)/final.v
	$(MAKE) scan_sim SCAN_NETLIST=$< SCAN_REPORT=$(FAST_REPORTS)/scan_chains.rpt CHECKS_DIR=$(BUILD)/checks/fast

fast-xcheck: $(FAST_DIR)/sources.done $(FAST_FLOW_DIR)/final.v
	$(MAKE) xcheck-rtl XCHECK_RTL="$(FAST_RTL)" CHECKS_DIR=$(BUILD)/checks/fast
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(FAST_FLOW_DIR)/final.v CHECKS_DIR=$(BUILD)/checks/fast

# GLOBAL-ROUTE FIGURES
# Each idea is judged at global route before any detailed route: overflow and wire length
# from the router, and per mode the worst setup slack at ss and hold slack at ff on
# global-route parasitics, each in a session of its own, with the memories' supply check.
FAST_JUDGE = $(FAST_FLOW_DIR)/judge
FAST_JUDGE_RUN = SDC=$(FAST_SDC) SRAM_LIB=$(FAST_SRAM_LIB) ROUTING_LAYERS=flow/global_route_setup.tcl \
	CFB_PADDING_TCL=flow/padding.tcl MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 MIN_CLK_ROUTING_LAYER=met3 \
	$(OPENROAD_EXE) -exit -no_splash -threads 4 flow/compact/judge.tcl

$(FAST_JUDGE)/summary.txt: $(FAST_RESULTS)/5_1_grt.odb flow/compact/judge.tcl flow/global_route_setup.tcl $(FAST_SDC)
	mkdir -p $(@D)
	{ grep -h -A 9 'Final congestion report' $(FAST_LOGS)/5_1_grt.log | tail -n 7; \
	  grep -h 'GRT-0018' $(FAST_LOGS)/5_1_grt.log | tail -n 1; \
	  for mode in $(TIMING_MODES); do for corner in slow fast; do \
		DB=$< MODE=$$mode CORNER=$$corner REPORT_PREFIX=$(@D)/$$mode-$$corner $(FAST_JUDGE_RUN) > $(@D)/$$mode-$$corner.log 2>&1 || exit 1; \
		grep '^JUDGE' $(@D)/$$mode-$$corner.log || exit 1; \
	  done; done; } > $@.new
	mv $@.new $@

fast-judge: $(FAST_JUDGE)/summary.txt
	@cat $<

# HAND-OFF VIEWS
# The same views as for the other configurations, from the grade's final database. The
# rules take the SDC and the folder when they are defined, so the grade's are set around
# them, and its views SDC is written from its own constraints.
FAST_HANDOFF_DIR = $(HANDOFF_DIR)/fast-views
HANDOFF_SAVED_DIR := $(HANDOFF_DIR)
HANDOFF_SAVED_SDC := $(FLOW_SDC)
HANDOFF_DIR := $(FAST_HANDOFF_DIR)
FLOW_SDC := $(FAST_SDC)

$(HANDOFF_DIR)/work/views.sdc: $(FAST_SDC)
	mkdir -p $(@D)
	sed '/^ *set_driving_cell/d' $< > $@

$(eval $(call handoff_revision,fast,$(FAST_FLOW_DIR)))

HANDOFF_DIR := $(HANDOFF_SAVED_DIR)
FLOW_SDC := $(HANDOFF_SAVED_SDC)
FAST_LEF = $(FAST_HANDOFF_DIR)/fast/cfb.lef

handoff: handoff-fast

# DROP-IN PINS
# Every pin of the grade's abstract must equal the base's in name, direction, layer and
# position. The check must fail on a copy with one pin moved by a track.
FAST_PINS_BAD = $(FAST_DIR)/checks/pins_bad

.PHONY: fast-pins fast-pins-bad

fast-pins: $(HANDOFF_DIR)/base/cfb.lef $(FAST_LEF) scripts/compare_pins.py $(FLOW_DIR)/final.def $(FAST_FLOW_DIR)/final.def
	python3 scripts/compare_pins.py $(HANDOFF_DIR)/base/cfb.lef $(FAST_LEF)
	grep ' sky130_sram_[^ ]* + FIXED ' $(FLOW_DIR)/final.def > $(FAST_DIR)/memories_base.txt
	grep ' sky130_sram_[^ ]* + FIXED ' $(FAST_FLOW_DIR)/final.def > $(FAST_DIR)/memories_fast.txt
	test $$(wc -l < $(FAST_DIR)/memories_base.txt) -eq 10
	diff $(FAST_DIR)/memories_base.txt $(FAST_DIR)/memories_fast.txt
	@echo "MEMORIES EQUAL: the 10 memories at the base's positions and orientations"

fast-pins-bad: $(HANDOFF_DIR)/base/cfb.lef $(FAST_LEF) scripts/compare_pins.py
	mkdir -p $(FAST_PINS_BAD)
	awk '/^ *PIN drive_valid/ { moved = 1 } moved && $$1 == "RECT" { $$3 += 0.46; $$5 += 0.46; moved = 0 } 1' $(FAST_LEF) \
		> $(FAST_PINS_BAD)/moved.lef
	! cmp -s $(FAST_LEF) $(FAST_PINS_BAD)/moved.lef
	! python3 scripts/compare_pins.py $(HANDOFF_DIR)/base/cfb.lef $(FAST_PINS_BAD)/moved.lef > $(FAST_PINS_BAD)/moved.log
	grep -x 'PINS DIFFER: 1 of 181 pins' $(FAST_PINS_BAD)/moved.log
	grep '^DIFFERS drive_valid' $(FAST_PINS_BAD)/moved.log

# WORST PATH PER STAGE
# Each mode at ss in a session of its own, on the placed database (estimated wires, ideal
# clock), at global route and on the final database with its extraction.
FAST_STAGES_RUN = CORNER=slow ROUTING_LAYERS=flow/global_route_setup.tcl \
	CFB_PADDING_TCL=flow/padding.tcl MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 MIN_CLK_ROUTING_LAYER=met3 \
	$(OPENROAD_EXE) -exit -no_splash -threads 4 fast/stages.tcl

# $(call fast_stages,DB,PARASITICS,OUT_DIR[,SDC,SRAM_LIB])
define fast_stages
	mkdir -p $(3)
	for mode in $(TIMING_MODES); do \
		DB=$(1) PARASITICS=$(2) MODE=$$mode REPORT_PREFIX=$(3)/$$mode SDC=$(or $(4),$(FAST_SDC)) \
		SRAM_LIB=$(or $(5),$(FAST_SRAM_LIB)) $(FAST_STAGES_RUN) > $(3)/$$mode.log 2>&1 || exit 1; \
		grep '^STAGE' $(3)/$$mode.log || exit 1; \
	done > $(3)/stages.txt.new
	mv $(3)/stages.txt.new $(3)/stages.txt
endef

$(FAST_FLOW_DIR)/stages/placed/stages.txt: $(FAST_RESULTS)/3_place.odb fast/stages.tcl $(FAST_SDC)
	$(call fast_stages,$<,placement,$(@D))

$(FAST_FLOW_DIR)/stages/global_route/stages.txt: $(FAST_RESULTS)/5_1_grt.odb fast/stages.tcl $(FAST_SDC)
	$(call fast_stages,$<,global_route,$(@D))

$(FAST_FLOW_DIR)/stages/final/stages.txt: $(FAST_FLOW_DIR)/final.odb $(FAST_TIMING)/slow.spef fast/stages.tcl $(FAST_SDC)
	$(call fast_stages,$<,$(FAST_TIMING)/slow.spef,$(@D))

.PHONY: fast-stages fast-stages-placed fast-stages-global-route

fast-stages-placed: $(FAST_FLOW_DIR)/stages/placed/stages.txt
	@cat $<

fast-stages-global-route: $(FAST_FLOW_DIR)/stages/global_route/stages.txt
	@cat $<

fast-stages: $(FAST_FLOW_DIR)/stages/final/stages.txt
	@cat $<
	! grep -q '^STAGE .* none' $<

# The same report on the base's final layout at its own clock, for the grade's comparison
# with the base.
.PHONY: fast-stages-base

$(FAST_FLOW_DIR)/stages/base/stages.txt: $(FLOW_DIR)/final.odb $(FLOW_DIR)/timing/slow.spef fast/stages.tcl $(FLOW_SDC)
	$(call fast_stages,$<,$(FLOW_DIR)/timing/slow.spef,$(@D),$(FLOW_SDC),$(FLOW_SRAM_LIB))

fast-stages-base: $(FAST_FLOW_DIR)/stages/base/stages.txt
	@cat $<
	! grep -q '^STAGE .* none' $<
