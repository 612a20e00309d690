# LAYOUT SETTINGS
REVD_CONFIG = revd/config.mk
REVD_FLOW_DIR ?= $(REVD_DIR)/flow
REVD_RESULTS = $(REVD_FLOW_DIR)/results/sky130hd/cfb/base
REVD_REPORTS = $(REVD_FLOW_DIR)/reports/sky130hd/cfb/base
REVD_LOGS = $(REVD_FLOW_DIR)/logs/sky130hd/cfb/base
REVD_STAMPS = $(REVD_FLOW_DIR)/stamps
REVD_TIMING = $(REVD_FLOW_DIR)/timing
REVD_SRAM_LEF = $(REVD_FLOW_DIR)/macros/$(FLOW_SRAM).lef
REVD_SRAM_LIB = $(REVD_FLOW_DIR)/macros/$(FLOW_SRAM).lib
REVD_SPEF = $(foreach corner,$(TIMING_CORNERS),$(REVD_TIMING)/$(corner).spef)

REVD_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(REVD_CONFIG) CFB_LANES=$(REVD_LANES) \
	WORK_HOME=$(abspath $(REVD_FLOW_DIR)) FLOW_BUILD=$(abspath $(REVD_FLOW_DIR)) \
	SYNTH_NETLIST_FILES=$(abspath $(REVD_NETLIST)) SDC_FILE=$(abspath $(REVD_SDC)) OPENROAD_EXE=$(OPENROAD_EXE)

.PHONY: revd-floorplan revd-place revd-cts revd-global-route revd-route revd-final revd-timing \
	revd-placed-def revd-picture revd-routed-picture revd-early revd-equiv-synth revd-equiv-placed \
	revd-equiv-final revd-judge revd-clock-insertion revd-clock-insertion-cts revd-reset-spread \
	revd-scan-sim revd-xcheck handoff-revd

# MACRO VIEWS
# The same run-time copies as the base's, in revision D's folder.
$(REVD_SRAM_LEF): $(FLOW_SRAM_VIEWS)/lef/$(FLOW_SRAM).lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(REVD_SRAM_LIB): $(FLOW_SRAM_VIEWS)/lib/$(FLOW_SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# STAGE STAMPS
# Each stamp holds the content of what its stage reads: revision D's settings, keep list and
# spare plan, and the base scripts that it reads unchanged.
revd_section = awk -v first='$(1)' -v last='$(2)' '/^\# [A-Z ]+$$/ { section = substr($$0, 3) } \
	section == first { on = 1 } section == last { on = 0 } on' $(REVD_CONFIG)

REVD_FLOORPLAN_FILES = $(REVD_NETLIST) $(REVD_SDC) $(REVD_SRAM_LEF) $(REVD_SRAM_LIB) tools/tools.mk \
	flow/taps.tcl revd/taps.txt flow/routing_layers.tcl flow/macros.tcl flow/macro_rows.tcl flow/pins.tcl flow/tapcell.tcl \
	flow/pdn.tcl flow/pdn_pins.tcl flow/scan_swap.tcl
REVD_PLACE_FILES = flow/global_place_hook.tcl flow/checks.tcl flow/sdc_check.tcl flow/padding.tcl \
	flow/detail_place_hook.tcl revd/spares_chains.tcl
REVD_CTS_FILES = flow/cts_setup.tcl flow/macro_rows.tcl flow/cts_repair.tcl flow/port_buffers.tcl flow/test_controls.tcl
REVD_GRT_FILES = fast/global_route_hook.tcl tb/cfb_reset_skew_tb.sv flow/global_route_setup.tcl flow/antenna_repair.tcl \
	flow/test_controls.tcl flow/padding.tcl
REVD_DRT_FILES = flow/padding.tcl

$(REVD_STAMPS)/floorplan: FORCE $(REVD_FLOORPLAN_FILES)
	$(call write_stamp,sha256sum $(REVD_FLOORPLAN_FILES); awk '/^\# PLACEMENT$$/ { exit } 1' $(REVD_CONFIG))

$(REVD_STAMPS)/place: FORCE $(REVD_PLACE_FILES)
	$(call write_stamp,sha256sum $(REVD_PLACE_FILES); $(call revd_section,PLACEMENT,CLOCK TREE))

$(REVD_STAMPS)/cts: FORCE $(REVD_CTS_FILES)
	$(call write_stamp,sha256sum $(REVD_CTS_FILES); $(call revd_section,CLOCK TREE,GLOBAL ROUTE))

$(REVD_STAMPS)/global_route: FORCE $(REVD_GRT_FILES)
	$(call write_stamp,sha256sum $(REVD_GRT_FILES); $(call revd_section,GLOBAL ROUTE,DETAILED ROUTE))

$(REVD_STAMPS)/detailed_route: FORCE $(REVD_DRT_FILES)
	$(call write_stamp,sha256sum $(REVD_DRT_FILES); $(call revd_section,DETAILED ROUTE,FILL))

$(REVD_STAMPS)/fill: FORCE
	$(call write_stamp,$(call revd_section,FILL,FINISH))

$(REVD_STAMPS)/finish: FORCE
	$(call write_stamp,$(call revd_section,FINISH,END))

# STAGES
$(REVD_RESULTS)/2_floorplan.odb: $(REVD_STAMPS)/floorplan
	mkdir -p $(REVD_RESULTS)
	cp $(REVD_NETLIST) $(REVD_RESULTS)/1_2_yosys.v
	cp $(REVD_SDC) $(REVD_RESULTS)/1_2_yosys.sdc
	$(REVD_FLOW_MAKE) do-1_synth do-floorplan

$(REVD_RESULTS)/3_3_place_gp.odb: $(REVD_RESULTS)/2_floorplan.odb $(REVD_STAMPS)/place
	$(REVD_FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(REVD_RESULTS)/3_place.odb: $(REVD_RESULTS)/3_3_place_gp.odb
	$(REVD_FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(REVD_RESULTS)/4_cts.odb: $(REVD_RESULTS)/3_place.odb $(REVD_STAMPS)/cts
	$(REVD_FLOW_MAKE) do-cts

$(REVD_RESULTS)/5_1_grt.odb: $(REVD_RESULTS)/4_cts.odb $(REVD_STAMPS)/global_route
	$(REVD_FLOW_MAKE) do-5_1_grt

$(REVD_RESULTS)/5_2_route.odb: $(REVD_RESULTS)/5_1_grt.odb $(REVD_STAMPS)/detailed_route
	$(REVD_FLOW_MAKE) do-5_2_route

$(REVD_RESULTS)/5_route.odb: $(REVD_RESULTS)/5_2_route.odb $(REVD_STAMPS)/fill
	$(REVD_FLOW_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc

$(REVD_RESULTS)/6_final.odb: $(REVD_RESULTS)/5_route.odb $(REVD_STAMPS)/finish
	$(REVD_FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(REVD_RESULTS)/6_final.def $(REVD_RESULTS)/6_final.v: $(REVD_RESULTS)/6_final.odb

$(REVD_RESULTS)/6_final.gds: $(REVD_RESULTS)/6_final.odb $(REVD_SRAM_LEF)
	$(REVD_FLOW_MAKE) do-gds

revd-floorplan: $(REVD_RESULTS)/2_floorplan.odb
revd-place: $(REVD_RESULTS)/3_place.odb
revd-cts: $(REVD_RESULTS)/4_cts.odb

revd-global-route: $(REVD_RESULTS)/5_1_grt.odb
	@grep -h -A 9 'Final congestion report' $(REVD_LOGS)/5_1_grt.log
	@grep -h 'net violations' $(REVD_LOGS)/5_1_grt.log | tail -n 1

revd-route: $(REVD_RESULTS)/5_route.odb

# FINAL FILES
$(REVD_FLOW_DIR)/final.gds: $(REVD_RESULTS)/6_final.gds flow/gds_pins.py
	$(FLOW_PYTHON) flow/gds_pins.py $< $@ cfb

$(REVD_FLOW_DIR)/final.def: $(REVD_RESULTS)/6_final.def
	cp $< $@

$(REVD_FLOW_DIR)/final.v: $(REVD_RESULTS)/6_final.v
	cp $< $@

$(REVD_FLOW_DIR)/final.odb: $(REVD_RESULTS)/6_final.odb
	cp $< $@

# SIGN-OFF TIMING
# Each mode and corner in a session of its own, from the kit's extraction rules, as for the base.
$(REVD_TIMING)/summary.txt: FLOW_SDC = $(REVD_SDC)
$(eval $(call signoff_timing,$(REVD_FLOW_DIR)))

revd-timing: $(REVD_TIMING)/summary.txt
	@cat $<

revd-final: $(REVD_FLOW_DIR)/final.gds $(REVD_FLOW_DIR)/final.def $(REVD_FLOW_DIR)/final.v \
	$(REVD_FLOW_DIR)/final.odb revd-timing

# PLACED VIEWS
$(REVD_FLOW_DIR)/cfb_placed.def: $(REVD_RESULTS)/3_place.odb flow/write_def.tcl
	DB=$< DEF=$@ NETLIST=$(REVD_FLOW_DIR)/cfb_placed.v $(OPENROAD_EXE) -exit -no_splash -threads 4 flow/write_def.tcl

$(REVD_FLOW_DIR)/cfb_placed.v: $(REVD_FLOW_DIR)/cfb_placed.def

revd-placed-def: $(REVD_FLOW_DIR)/cfb_placed.def

$(REVD_FLOW_DIR)/cfb_placed.png: $(REVD_FLOW_DIR)/cfb_placed.def $(REVD_SRAM_LEF) flow/picture.tcl
	DEF=$< PNG=$@ SRAM_LEF=$(REVD_SRAM_LEF) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 4 flow/picture.tcl

revd-picture: $(REVD_FLOW_DIR)/cfb_placed.png

revd-early: $(REVD_FLOW_DIR)/cfb_placed.def $(REVD_NETLIST)
	signoff run signoff/cfb_revd.toml --early $< --out $(BUILD)/signoff-revd-early

# EQUIVALENCE
# Revision D's synthesized, placed and final netlists against its own RTL, the last two
# with scan held off.
define revd_equiv
$(BUILD)/equiv/revd-$(1)/inputs.sha: $(2) $(REVD_NETLIST) $(REVD_DIR)/sources.done FORCE
	$$(call stamp,$$@,$(2) $(REVD_NETLIST) $$(REVD_RTL) $$(EQUIV_SCRIPT) $$(TOOLS_DIR)/tools.mk,lanes=$$(REVD_LANES) scan=$(3) $$$$($$(EQUIV) --version))

$(BUILD)/equiv/revd-$(1)/passed: private RTL = $$(REVD_RTL)
$(BUILD)/equiv/revd-$(1)/passed: $(BUILD)/equiv/revd-$(1)/inputs.sha
	rm -f $$@
	$$(call equiv_run,$$(@D),$(2),$(REVD_SYNTH_DIR)/stages,$$(REVD_LANES),$(3))
	touch $$@

revd-equiv-$(1): $(BUILD)/equiv/revd-$(1)/passed
endef

$(eval $(call revd_equiv,synth,$(REVD_NETLIST),0))
$(eval $(call revd_equiv,placed,$(REVD_FLOW_DIR)/cfb_placed.v,1))
$(eval $(call revd_equiv,final,$(REVD_FLOW_DIR)/final.v,1))

# CLOCK INSERTION AND RESET SPREAD
revd-clock-insertion-cts: FLOW_SDC = $(REVD_SDC)
revd-clock-insertion-cts: FLOW_SRAM_LIB = $(REVD_SRAM_LIB)
revd-clock-insertion-cts: $(REVD_RESULTS)/4_cts.odb
	$(call clock_insertion_run,$<,$(REVD_REPORTS)/clock_insertion)

revd-clock-insertion: FLOW_SDC = $(REVD_SDC)
revd-clock-insertion: FLOW_SRAM_LIB = $(REVD_SRAM_LIB)
revd-clock-insertion: $(REVD_FLOW_DIR)/final.odb $(REVD_SPEF)
	$(call clock_insertion_run,$<,$(REVD_TIMING)/clock_insertion,$(REVD_TIMING))

$(REVD_TIMING)/reset_spread_%.txt: $(REVD_FLOW_DIR)/final.odb $(REVD_TIMING)/%.spef flow/reset_spread.tcl \
		flow/corner_session.tcl $(REVD_SDC) $(REVD_SRAM_LIB) $(RESET_SPREAD_BENCH)
	rm -f $@
	@log=$$(CORNER=$* DB=$(REVD_FLOW_DIR)/final.odb SPEF=$(REVD_TIMING)/$*.spef SDC=$(REVD_SDC) SRAM_LIB=$(REVD_SRAM_LIB) \
		BENCH=$(RESET_SPREAD_BENCH) REPORT=$@ $(OPENROAD_EXE) -exit -no_splash -threads 4 flow/reset_spread.tcl 2>&1) || \
		{ echo "$$log" | grep -v '^read \|generated-by\|INFO' | tail -n 20; rm -f $@; exit 1; }
	test -s $@

REVD_RESET_SPREAD = $(foreach corner,$(TIMING_CORNERS),$(REVD_TIMING)/reset_spread_$(corner).txt)

revd-reset-spread: $(REVD_RESET_SPREAD)
	@for report in $^; do sed -n '/^group/,$$p' $$report; echo; done
	! grep -h 'WIDER than' $^

# SCAN SHIFT AND FOUR-STATE RESET ON THE FINAL NETLIST
revd-scan-sim: $(REVD_FLOW_DIR)/final.v
	$(MAKE) scan_sim SCAN_NETLIST=$< SCAN_REPORT=$(REVD_REPORTS)/scan_chains.rpt CHECKS_DIR=$(BUILD)/checks/revd

revd-xcheck: $(REVD_DIR)/sources.done $(REVD_FLOW_DIR)/final.v
	$(MAKE) xcheck-rtl XCHECK_RTL="$(REVD_RTL)" CHECKS_DIR=$(BUILD)/checks/revd
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(REVD_FLOW_DIR)/final.v CHECKS_DIR=$(BUILD)/checks/revd

# GLOBAL-ROUTE FIGURES
# Each idea is judged at global route before any detailed route: overflow and wire length
# from the router, and per mode the worst setup slack at ss and hold slack at ff on
# global-route parasitics, each in a session of its own, with the memories' supply check.
REVD_JUDGE = $(REVD_DIR)/judge
REVD_JUDGE_RUN = SDC=$(REVD_SDC) SRAM_LIB=$(REVD_SRAM_LIB) ROUTING_LAYERS=flow/global_route_setup.tcl \
	CFB_PADDING_TCL=flow/padding.tcl MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 MIN_CLK_ROUTING_LAYER=met3 \
	$(OPENROAD_EXE) -exit -no_splash -threads 4 flow/compact/judge.tcl

$(REVD_JUDGE)/summary.txt: $(REVD_RESULTS)/5_1_grt.odb flow/compact/judge.tcl flow/global_route_setup.tcl $(REVD_SDC)
	mkdir -p $(@D)
	{ grep -h -A 9 'Final congestion report' $(REVD_LOGS)/5_1_grt.log | tail -n 7; \
	  grep -h 'GRT-0018' $(REVD_LOGS)/5_1_grt.log | tail -n 1; \
	  for mode in $(TIMING_MODES); do for corner in slow fast; do \
		DB=$< MODE=$$mode CORNER=$$corner REPORT_PREFIX=$(@D)/$$mode-$$corner $(REVD_JUDGE_RUN) > $(@D)/$$mode-$$corner.log 2>&1 || exit 1; \
		grep '^JUDGE' $(@D)/$$mode-$$corner.log || exit 1; \
	  done; done; } > $@.new
	mv $@.new $@

revd-judge: $(REVD_JUDGE)/summary.txt
	@cat $<

# HAND-OFF VIEWS
# The same views as for the other configurations, from revision D's final database. The
# rules take the SDC, the memory view and the folder when they are defined, so revision
# D's are set around them.
REVD_HANDOFF_DIR = $(HANDOFF_DIR)/revd-views
HANDOFF_SAVED_DIR := $(HANDOFF_DIR)
HANDOFF_SAVED_SDC := $(FLOW_SDC)
HANDOFF_SAVED_SRAM_LIB := $(FLOW_SRAM_LIB)
HANDOFF_DIR := $(REVD_HANDOFF_DIR)
FLOW_SDC := $(REVD_SDC)
FLOW_SRAM_LIB := $(REVD_SRAM_LIB)

$(HANDOFF_DIR)/work/views.sdc: $(REVD_SDC)
	mkdir -p $(@D)
	sed '/^ *set_driving_cell/d' $< > $@

$(eval $(call handoff_revision,revd,$(REVD_FLOW_DIR)))

HANDOFF_DIR := $(HANDOFF_SAVED_DIR)
FLOW_SDC := $(HANDOFF_SAVED_SDC)
FLOW_SRAM_LIB := $(HANDOFF_SAVED_SRAM_LIB)

handoff: handoff-revd

# ROUTED PICTURE
$(REVD_FLOW_DIR)/cfb_routed.png: $(REVD_FLOW_DIR)/final.def $(REVD_SRAM_LEF) flow/picture.tcl
	DEF=$< PNG=$@ SRAM_LEF=$(REVD_SRAM_LEF) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 4 flow/picture.tcl

revd-routed-picture: $(REVD_FLOW_DIR)/cfb_routed.png

# WORST PATH PER STAGE
# The speed grade's stage report on revision D's final layout at ss, each mode in a session
# of its own, so that the drive output path is given by name beside the base's.
REVD_STAGES = $(REVD_FLOW_DIR)/stages/final/stages.txt

$(REVD_STAGES): $(REVD_FLOW_DIR)/final.odb $(REVD_TIMING)/slow.spef fast/stages.tcl $(REVD_SDC)
	$(call fast_stages,$<,$(REVD_TIMING)/slow.spef,$(@D),$(REVD_SDC),$(REVD_SRAM_LIB))

.PHONY: revd-stages

revd-stages: $(REVD_STAGES)
	@cat $<
	! grep -q '^STAGE .* none' $<
