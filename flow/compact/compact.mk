# COMPACT DERIVATIVE
# cfb_compact is the patched RTL (revision B's function) in a 3:2 outline at 65% starting
# utilization, synthesized and laid out in build/compact with settings and hooks of its own
# (flow/compact/config.mk). It reads the base's scripts where they serve unchanged and
# leaves every input of the released base and revision B as it is.
COMPACT_DIR = build/compact
COMPACT_SYNTH_DIR = $(COMPACT_DIR)/synth
COMPACT_NETLIST = $(COMPACT_SYNTH_DIR)/cfb.v
COMPACT_CONFIG = flow/compact/config.mk
COMPACT_ARRANGEMENT ?= ends
COMPACT_FLOW_DIR ?= $(COMPACT_DIR)/flow
COMPACT_RESULTS = $(COMPACT_FLOW_DIR)/results/sky130hd/cfb/base
COMPACT_REPORTS = $(COMPACT_FLOW_DIR)/reports/sky130hd/cfb/base
COMPACT_LOGS = $(COMPACT_FLOW_DIR)/logs/sky130hd/cfb/base
COMPACT_STAMPS = $(COMPACT_FLOW_DIR)/stamps
COMPACT_TIMING = $(COMPACT_FLOW_DIR)/timing
COMPACT_SRAM_LEF = $(COMPACT_FLOW_DIR)/macros/$(FLOW_SRAM).lef
COMPACT_SRAM_LIB = $(COMPACT_FLOW_DIR)/macros/$(FLOW_SRAM).lib

COMPACT_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(COMPACT_CONFIG) CFB_LANES=3 CFB_ARRANGEMENT=$(COMPACT_ARRANGEMENT) \
	WORK_HOME=$(abspath $(COMPACT_FLOW_DIR)) FLOW_BUILD=$(abspath $(COMPACT_FLOW_DIR)) \
	SYNTH_NETLIST_FILES=$(abspath $(COMPACT_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) OPENROAD_EXE=$(OPENROAD_EXE)

.PHONY: compact-synth compact-floorplan compact-place compact-cts compact-global-route compact-route compact-final \
	compact-timing compact-placed-def compact-picture compact-early compact-equiv-synth compact-equiv-placed \
	compact-equiv-final compact-judge compact-clock-insertion compact-reset-spread compact-scan-sim compact-xcheck

# SYNTHESIS
# The patched RTL of revision B, synthesized as the base is, into a folder of its own.
$(COMPACT_SYNTH_DIR)/inputs.sha: $(REVB_DIR)/sources.done $(SRAM_LIB) $(SRAM_LEF) FORCE
	$(call stamp,$@,$(REVB_RTL) $(SDC) $(SYNTH_SCRIPT) $(TOOLS_DIR)/tools.mk $(CELL_LIB),lanes=$(LANES) $$($(SYNTH) --version))

$(COMPACT_NETLIST): private RTL = $(REVB_RTL)
$(COMPACT_NETLIST): $(COMPACT_SYNTH_DIR)/inputs.sha
	rm -rf $(@D)/stages $@
	$(call synth_run,$(LANES),$(@D))

compact-synth: $(COMPACT_NETLIST)

# MACRO VIEWS
# The same run-time copies as the base's, in the derivative's folder.
$(COMPACT_SRAM_LEF): $(FLOW_SRAM_VIEWS)/lef/$(FLOW_SRAM).lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(COMPACT_SRAM_LIB): $(FLOW_SRAM_VIEWS)/lib/$(FLOW_SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# STAGE STAMPS
# As for the base: each stamp holds the content of what its stage reads, here the
# derivative's settings and hooks and the base scripts that it reads unchanged.
compact_section = awk -v first='$(1)' -v last='$(2)' '/^\# [A-Z ]+$$/ { section = substr($$0, 3) } \
	section == first { on = 1 } section == last { on = 0 } on' $(COMPACT_CONFIG)

COMPACT_FLOORPLAN_FILES = $(COMPACT_NETLIST) $(FLOW_SDC) $(COMPACT_SRAM_LEF) $(COMPACT_SRAM_LIB) tools/tools.mk \
	flow/routing_layers.tcl flow/compact/macros.tcl flow/macro_rows.tcl flow/compact/pins.tcl flow/tapcell.tcl \
	flow/pdn.tcl flow/pdn_pins.tcl flow/scan_swap.tcl
COMPACT_PLACE_FILES = flow/global_place_hook.tcl flow/checks.tcl flow/sdc_check.tcl flow/padding.tcl \
	flow/detail_place_hook.tcl flow/compact/spares_chains.tcl
COMPACT_CTS_FILES = flow/cts_setup.tcl flow/macro_rows.tcl flow/cts_repair.tcl flow/port_buffers.tcl flow/test_controls.tcl
COMPACT_GRT_FILES = flow/global_route_setup.tcl flow/antenna_repair.tcl flow/test_controls.tcl flow/padding.tcl
COMPACT_DRT_FILES = flow/padding.tcl

$(COMPACT_STAMPS)/floorplan: FORCE $(COMPACT_FLOORPLAN_FILES)
	$(call write_stamp,echo arrangement=$(COMPACT_ARRANGEMENT); sha256sum $(COMPACT_FLOORPLAN_FILES); \
		awk '/^\# PLACEMENT$$/ { exit } 1' $(COMPACT_CONFIG))

$(COMPACT_STAMPS)/place: FORCE $(COMPACT_PLACE_FILES)
	$(call write_stamp,sha256sum $(COMPACT_PLACE_FILES); $(call compact_section,PLACEMENT,CLOCK TREE))

$(COMPACT_STAMPS)/cts: FORCE $(COMPACT_CTS_FILES)
	$(call write_stamp,sha256sum $(COMPACT_CTS_FILES); $(call compact_section,CLOCK TREE,GLOBAL ROUTE))

$(COMPACT_STAMPS)/global_route: FORCE $(COMPACT_GRT_FILES)
	$(call write_stamp,sha256sum $(COMPACT_GRT_FILES); $(call compact_section,GLOBAL ROUTE,DETAILED ROUTE))

$(COMPACT_STAMPS)/detailed_route: FORCE $(COMPACT_DRT_FILES)
	$(call write_stamp,sha256sum $(COMPACT_DRT_FILES); $(call compact_section,DETAILED ROUTE,FILL))

$(COMPACT_STAMPS)/fill: FORCE
	$(call write_stamp,$(call compact_section,FILL,FINISH))

$(COMPACT_STAMPS)/finish: FORCE
	$(call write_stamp,$(call compact_section,FINISH,END))

# STAGES
$(COMPACT_RESULTS)/2_floorplan.odb: $(COMPACT_STAMPS)/floorplan
	mkdir -p $(COMPACT_RESULTS)
	cp $(COMPACT_NETLIST) $(COMPACT_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(COMPACT_RESULTS)/1_2_yosys.sdc
	$(COMPACT_FLOW_MAKE) do-1_synth do-floorplan

$(COMPACT_RESULTS)/3_3_place_gp.odb: $(COMPACT_RESULTS)/2_floorplan.odb $(COMPACT_STAMPS)/place
	$(COMPACT_FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(COMPACT_RESULTS)/3_place.odb: $(COMPACT_RESULTS)/3_3_place_gp.odb
	$(COMPACT_FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(COMPACT_RESULTS)/4_cts.odb: $(COMPACT_RESULTS)/3_place.odb $(COMPACT_STAMPS)/cts
	$(COMPACT_FLOW_MAKE) do-cts

$(COMPACT_RESULTS)/5_1_grt.odb: $(COMPACT_RESULTS)/4_cts.odb $(COMPACT_STAMPS)/global_route
	$(COMPACT_FLOW_MAKE) do-5_1_grt

$(COMPACT_RESULTS)/5_2_route.odb: $(COMPACT_RESULTS)/5_1_grt.odb $(COMPACT_STAMPS)/detailed_route
	$(COMPACT_FLOW_MAKE) do-5_2_route

$(COMPACT_RESULTS)/5_route.odb: $(COMPACT_RESULTS)/5_2_route.odb $(COMPACT_STAMPS)/fill
	$(COMPACT_FLOW_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc

$(COMPACT_RESULTS)/6_final.odb: $(COMPACT_RESULTS)/5_route.odb $(COMPACT_STAMPS)/finish
	$(COMPACT_FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(COMPACT_RESULTS)/6_final.def $(COMPACT_RESULTS)/6_final.v: $(COMPACT_RESULTS)/6_final.odb

$(COMPACT_RESULTS)/6_final.gds: $(COMPACT_RESULTS)/6_final.odb $(COMPACT_SRAM_LEF)
	$(COMPACT_FLOW_MAKE) do-gds

compact-floorplan: $(COMPACT_RESULTS)/2_floorplan.odb
compact-place: $(COMPACT_RESULTS)/3_place.odb
compact-cts: $(COMPACT_RESULTS)/4_cts.odb

compact-global-route: $(COMPACT_RESULTS)/5_1_grt.odb
	@grep -h -A 9 'Final congestion report' $(COMPACT_LOGS)/5_1_grt.log
	@grep -h 'net violations' $(COMPACT_LOGS)/5_1_grt.log | tail -n 1

compact-route: $(COMPACT_RESULTS)/5_route.odb

# FINAL FILES
$(COMPACT_FLOW_DIR)/final.gds: $(COMPACT_RESULTS)/6_final.gds flow/gds_pins.py
	$(FLOW_PYTHON) flow/gds_pins.py $< $@ cfb

$(COMPACT_FLOW_DIR)/final.def: $(COMPACT_RESULTS)/6_final.def
	cp $< $@

$(COMPACT_FLOW_DIR)/final.v: $(COMPACT_RESULTS)/6_final.v
	cp $< $@

$(COMPACT_FLOW_DIR)/final.odb: $(COMPACT_RESULTS)/6_final.odb
	cp $< $@

# SIGN-OFF TIMING
# Each mode and corner in a session of its own, from the kit's extraction rules, as for the base.
$(eval $(call signoff_timing,$(COMPACT_FLOW_DIR)))

compact-timing: $(COMPACT_TIMING)/summary.txt
	@cat $<

compact-final: $(COMPACT_FLOW_DIR)/final.gds $(COMPACT_FLOW_DIR)/final.def $(COMPACT_FLOW_DIR)/final.v \
	$(COMPACT_FLOW_DIR)/final.odb compact-timing

# PLACED VIEWS
$(COMPACT_FLOW_DIR)/cfb_placed.def: $(COMPACT_RESULTS)/3_place.odb flow/write_def.tcl
	DB=$< DEF=$@ NETLIST=$(COMPACT_FLOW_DIR)/cfb_placed.v $(OPENROAD_EXE) -exit -no_splash -threads 4 flow/write_def.tcl

$(COMPACT_FLOW_DIR)/cfb_placed.v: $(COMPACT_FLOW_DIR)/cfb_placed.def

compact-placed-def: $(COMPACT_FLOW_DIR)/cfb_placed.def

$(COMPACT_FLOW_DIR)/cfb_placed.png: $(COMPACT_FLOW_DIR)/cfb_placed.def $(COMPACT_SRAM_LEF) flow/picture.tcl
	DEF=$< PNG=$@ SRAM_LEF=$(COMPACT_SRAM_LEF) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 4 flow/picture.tcl

compact-picture: $(COMPACT_FLOW_DIR)/cfb_placed.png

compact-early: $(COMPACT_FLOW_DIR)/cfb_placed.def $(COMPACT_NETLIST)
	signoff run signoff/cfb_compact.toml --early $< --out build/signoff-early-compact

# EQUIVALENCE
# The derivative's synthesized, placed and final netlists against the patched RTL, the
# last two with scan held off.
define compact_equiv
$(BUILD)/equiv/compact-$(1)/inputs.sha: $(2) $(COMPACT_NETLIST) FORCE
	$$(call stamp,$$@,$(2) $(COMPACT_NETLIST) $$(REVB_RTL) $$(EQUIV_SCRIPT) $$(TOOLS_DIR)/tools.mk,lanes=$$(LANES) scan=$(3) $$$$($$(EQUIV) --version))

$(BUILD)/equiv/compact-$(1)/passed: private RTL = $$(REVB_RTL)
$(BUILD)/equiv/compact-$(1)/passed: $(BUILD)/equiv/compact-$(1)/inputs.sha
	rm -f $$@
	$$(call equiv_run,$$(@D),$(2),$(COMPACT_SYNTH_DIR)/stages,$$(LANES),$(3))
	touch $$@

compact-equiv-$(1): $(BUILD)/equiv/compact-$(1)/passed
endef

$(eval $(call compact_equiv,synth,$(COMPACT_NETLIST),0))
$(eval $(call compact_equiv,placed,$(COMPACT_FLOW_DIR)/cfb_placed.v,1))
$(eval $(call compact_equiv,final,$(COMPACT_FLOW_DIR)/final.v,1))

# CLOCK INSERTION AND RESET SPREAD
compact-clock-insertion: $(COMPACT_FLOW_DIR)/final.odb $(foreach corner,$(TIMING_CORNERS),$(COMPACT_TIMING)/$(corner).spef)
	$(call clock_insertion_run,$<,$(COMPACT_TIMING)/clock_insertion,$(COMPACT_TIMING))

$(COMPACT_TIMING)/reset_spread_%.txt: $(COMPACT_FLOW_DIR)/final.odb $(COMPACT_TIMING)/%.spef flow/reset_spread.tcl \
		flow/corner_session.tcl $(FLOW_SDC) $(FLOW_SRAM_LIB) $(RESET_SPREAD_BENCH)
	rm -f $@
	@log=$$(CORNER=$* DB=$(COMPACT_FLOW_DIR)/final.odb SPEF=$(COMPACT_TIMING)/$*.spef SDC=$(FLOW_SDC) SRAM_LIB=$(FLOW_SRAM_LIB) \
		BENCH=$(RESET_SPREAD_BENCH) REPORT=$@ $(OPENROAD_EXE) -exit -no_splash -threads 4 flow/reset_spread.tcl 2>&1) || \
		{ echo "$$log" | grep -v '^read \|generated-by\|INFO' | tail -n 20; rm -f $@; exit 1; }
	test -s $@

COMPACT_RESET_SPREAD = $(foreach corner,$(TIMING_CORNERS),$(COMPACT_TIMING)/reset_spread_$(corner).txt)

compact-reset-spread: $(COMPACT_RESET_SPREAD)
	@for report in $^; do sed -n '/^group/,$$p' $$report; echo; done
	! grep -h 'WIDER than' $^

# SCAN SHIFT AND FOUR-STATE RESET ON THE FINAL NETLIST
compact-scan-sim: $(COMPACT_FLOW_DIR)/final.v
	$(MAKE) scan_sim SCAN_NETLIST=$< SCAN_REPORT=$(COMPACT_REPORTS)/scan_chains.rpt CHECKS_DIR=$(BUILD)/checks/compact

compact-xcheck: $(REVB_DIR)/sources.done $(COMPACT_FLOW_DIR)/final.v
	$(MAKE) xcheck-rtl XCHECK_RTL="$(REVB_RTL)" CHECKS_DIR=$(BUILD)/checks/compact
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(COMPACT_FLOW_DIR)/final.v CHECKS_DIR=$(BUILD)/checks/compact

# ARRANGEMENT FIGURES
# An arrangement is judged at global route before any detailed route: overflow and wire
# length from the router, and per mode the worst setup slack at ss and hold slack at ff on
# global-route parasitics, each in a session of its own, with the memories' supply check.
COMPACT_JUDGE = $(COMPACT_FLOW_DIR)/judge
COMPACT_JUDGE_RUN = SDC=$(FLOW_SDC) SRAM_LIB=$(COMPACT_SRAM_LIB) ROUTING_LAYERS=flow/global_route_setup.tcl \
	CFB_PADDING_TCL=flow/padding.tcl MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 MIN_CLK_ROUTING_LAYER=met3 \
	$(OPENROAD_EXE) -exit -no_splash -threads 4 flow/compact/judge.tcl

$(COMPACT_JUDGE)/summary.txt: $(COMPACT_RESULTS)/5_1_grt.odb flow/compact/judge.tcl flow/global_route_setup.tcl $(FLOW_SDC)
	mkdir -p $(@D)
	{ echo "arrangement $(COMPACT_ARRANGEMENT)"; \
	  grep -h -A 9 'Final congestion report' $(COMPACT_LOGS)/5_1_grt.log | tail -n 7; \
	  grep -h 'GRT-0018' $(COMPACT_LOGS)/5_1_grt.log | tail -n 1; \
	  for mode in $(TIMING_MODES); do for corner in slow fast; do \
		DB=$< MODE=$$mode CORNER=$$corner REPORT_PREFIX=$(@D)/$$mode-$$corner $(COMPACT_JUDGE_RUN) > $(@D)/$$mode-$$corner.log 2>&1 || exit 1; \
		grep '^JUDGE' $(@D)/$$mode-$$corner.log || exit 1; \
	  done; done; } > $@.new
	mv $@.new $@

compact-judge: $(COMPACT_JUDGE)/summary.txt
	@cat $<

# HAND-OFF VIEWS
# The same views as for the base and revision B, from the derivative's final database.
$(eval $(call handoff_revision,compact,$(COMPACT_FLOW_DIR)))

handoff: handoff-compact
