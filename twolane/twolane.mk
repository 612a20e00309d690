TWOLANE_DIR = build/twolane
TWOLANE_LANES = 2
TWOLANE_SYNTH_DIR = $(TWOLANE_DIR)/synth
TWOLANE_NETLIST = $(TWOLANE_SYNTH_DIR)/cfb.v
TWOLANE_CONFIG = twolane/config.mk
TWOLANE_SDC = constraints/cfb.sdc

# SOURCES
# The low-power derivative's RTL with one change: a copy of the top whose LANES default is 2,
# since sign-off's bench, coverage, mutants and RTL check read the design with its defaults.
TWOLANE_RTL_DIR = $(TWOLANE_DIR)/rtl
TWOLANE_RTL := $(addprefix $(TWOLANE_RTL_DIR)/,$(notdir $(LP_RTL)))

.PHONY: twolane-sources twolane-synth

twolane-sources: $(TWOLANE_DIR)/sources.done

$(TWOLANE_DIR)/sources.sha: $(LP_DIR)/sources.done FORCE
	$(call stamp,$@,$(LP_RTL) $(LP_DIR)/design.json twolane/design.py,)

$(TWOLANE_DIR)/sources.done: $(TWOLANE_DIR)/sources.sha
	rm -f $@
	rm -rf $(TWOLANE_RTL_DIR)
	mkdir -p $(TWOLANE_RTL_DIR)
	cp $(LP_RTL) $(TWOLANE_RTL_DIR)/
	sed -i 's/^\(    parameter LANES *= *\)3$$/\1$(TWOLANE_LANES)/' $(TWOLANE_RTL_DIR)/cfb.v
	grep -qx '    parameter LANES = $(TWOLANE_LANES)' $(TWOLANE_RTL_DIR)/cfb.v
	test $$(diff $(LP_RTL_DIR)/cfb.v $(TWOLANE_RTL_DIR)/cfb.v | grep -c '^[<>]') -eq 2
	python3 twolane/design.py $(LP_DIR)/design.json $(TWOLANE_DIR)/design.json $(TWOLANE_CONFIG) $(TWOLANE_RTL)
	touch $@

$(TWOLANE_RTL): $(TWOLANE_DIR)/sources.done

# SYNTHESIS
$(TWOLANE_SYNTH_DIR)/inputs.sha: $(TWOLANE_DIR)/sources.done $(SRAM_LIB) $(SRAM_LEF) FORCE
	$(call stamp,$@,$(TWOLANE_RTL) $(TWOLANE_SDC) $(SYNTH_SCRIPT) $(TOOLS_DIR)/tools.mk $(CELL_LIB),lanes=$(TWOLANE_LANES) $$($(SYNTH) --version))

$(TWOLANE_NETLIST): private RTL = $(TWOLANE_RTL)
$(TWOLANE_NETLIST): private SDC = $(TWOLANE_SDC)
$(TWOLANE_NETLIST): $(TWOLANE_SYNTH_DIR)/inputs.sha
	rm -rf $(@D)/stages $@
	$(call synth_run,$(TWOLANE_LANES),$(@D))

twolane-synth: $(TWOLANE_NETLIST)

# LAYOUT SETTINGS
TWOLANE_FLOW_DIR ?= $(TWOLANE_DIR)/flow
TWOLANE_RESULTS = $(TWOLANE_FLOW_DIR)/results/sky130hd/cfb/base
TWOLANE_REPORTS = $(TWOLANE_FLOW_DIR)/reports/sky130hd/cfb/base
TWOLANE_LOGS = $(TWOLANE_FLOW_DIR)/logs/sky130hd/cfb/base
TWOLANE_STAMPS = $(TWOLANE_FLOW_DIR)/stamps
TWOLANE_TIMING = $(TWOLANE_FLOW_DIR)/timing
TWOLANE_SRAM_LEF = $(TWOLANE_FLOW_DIR)/macros/$(FLOW_SRAM).lef
TWOLANE_SRAM_LIB = $(TWOLANE_FLOW_DIR)/macros/$(FLOW_SRAM).lib

TWOLANE_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(TWOLANE_CONFIG) CFB_LANES=$(TWOLANE_LANES) \
	WORK_HOME=$(abspath $(TWOLANE_FLOW_DIR)) FLOW_BUILD=$(abspath $(TWOLANE_FLOW_DIR)) \
	SYNTH_NETLIST_FILES=$(abspath $(TWOLANE_NETLIST)) SDC_FILE=$(abspath $(TWOLANE_SDC)) OPENROAD_EXE=$(OPENROAD_EXE)

.PHONY: twolane-clock-insertion-cts twolane-sources twolane-synth twolane-floorplan twolane-place twolane-cts twolane-global-route twolane-route twolane-final \
	twolane-timing twolane-placed-def twolane-picture twolane-early twolane-equiv-synth twolane-equiv-placed \
	twolane-equiv-final twolane-judge twolane-clock-insertion twolane-reset-spread twolane-scan-sim twolane-xcheck

# MACRO VIEWS
# The same run-time copies as the base's, in the derivative's folder.
$(TWOLANE_SRAM_LEF): $(FLOW_SRAM_VIEWS)/lef/$(FLOW_SRAM).lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(TWOLANE_SRAM_LIB): $(FLOW_SRAM_VIEWS)/lib/$(FLOW_SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# STAGE STAMPS
# As for the base: each stamp holds the content of what its stage reads, here the
# derivative's settings and hooks and the base scripts that it reads unchanged.
twolane_section = awk -v first='$(1)' -v last='$(2)' '/^\# [A-Z ]+$$/ { section = substr($$0, 3) } \
	section == first { on = 1 } section == last { on = 0 } on' $(TWOLANE_CONFIG)

TWOLANE_FLOORPLAN_FILES = $(TWOLANE_NETLIST) $(TWOLANE_SDC) $(TWOLANE_SRAM_LEF) $(TWOLANE_SRAM_LIB) tools/tools.mk \
	flow/routing_layers.tcl flow/macros.tcl flow/macro_rows.tcl flow/pins.tcl flow/tapcell.tcl \
	flow/pdn.tcl flow/pdn_pins.tcl flow/scan_swap.tcl
TWOLANE_PLACE_FILES = flow/global_place_hook.tcl flow/checks.tcl lp/checks.tcl flow/sdc_check.tcl flow/padding.tcl \
	flow/detail_place_hook.tcl twolane/spares_chains.tcl
TWOLANE_CTS_FILES = twolane/cts_setup.tcl flow/cts_setup.tcl flow/macro_rows.tcl flow/cts_repair.tcl flow/port_buffers.tcl flow/test_controls.tcl
TWOLANE_GRT_FILES = fast/global_route_hook.tcl tb/cfb_reset_skew_tb.sv flow/global_route_setup.tcl flow/antenna_repair.tcl \
	flow/test_controls.tcl flow/padding.tcl
TWOLANE_DRT_FILES = flow/padding.tcl

$(TWOLANE_STAMPS)/floorplan: FORCE $(TWOLANE_FLOORPLAN_FILES)
	$(call write_stamp,sha256sum $(TWOLANE_FLOORPLAN_FILES); \
		awk '/^\# PLACEMENT$$/ { exit } 1' $(TWOLANE_CONFIG))

$(TWOLANE_STAMPS)/place: FORCE $(TWOLANE_PLACE_FILES)
	$(call write_stamp,sha256sum $(TWOLANE_PLACE_FILES); $(call twolane_section,PLACEMENT,CLOCK TREE))

$(TWOLANE_STAMPS)/cts: FORCE $(TWOLANE_CTS_FILES)
	$(call write_stamp,sha256sum $(TWOLANE_CTS_FILES); $(call twolane_section,CLOCK TREE,GLOBAL ROUTE))

$(TWOLANE_STAMPS)/global_route: FORCE $(TWOLANE_GRT_FILES)
	$(call write_stamp,sha256sum $(TWOLANE_GRT_FILES); $(call twolane_section,GLOBAL ROUTE,DETAILED ROUTE))

$(TWOLANE_STAMPS)/detailed_route: FORCE $(TWOLANE_DRT_FILES)
	$(call write_stamp,sha256sum $(TWOLANE_DRT_FILES); $(call twolane_section,DETAILED ROUTE,FILL))

$(TWOLANE_STAMPS)/fill: FORCE
	$(call write_stamp,$(call twolane_section,FILL,FINISH))

$(TWOLANE_STAMPS)/finish: FORCE
	$(call write_stamp,$(call twolane_section,FINISH,END))

# STAGES
$(TWOLANE_RESULTS)/2_floorplan.odb: $(TWOLANE_STAMPS)/floorplan
	mkdir -p $(TWOLANE_RESULTS)
	cp $(TWOLANE_NETLIST) $(TWOLANE_RESULTS)/1_2_yosys.v
	cp $(TWOLANE_SDC) $(TWOLANE_RESULTS)/1_2_yosys.sdc
	$(TWOLANE_FLOW_MAKE) do-1_synth do-floorplan

$(TWOLANE_RESULTS)/3_3_place_gp.odb: $(TWOLANE_RESULTS)/2_floorplan.odb $(TWOLANE_STAMPS)/place
	$(TWOLANE_FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TWOLANE_RESULTS)/3_place.odb: $(TWOLANE_RESULTS)/3_3_place_gp.odb
	$(TWOLANE_FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(TWOLANE_RESULTS)/4_cts.odb: $(TWOLANE_RESULTS)/3_place.odb $(TWOLANE_STAMPS)/cts
	$(TWOLANE_FLOW_MAKE) do-cts

$(TWOLANE_RESULTS)/5_1_grt.odb: $(TWOLANE_RESULTS)/4_cts.odb $(TWOLANE_STAMPS)/global_route
	$(TWOLANE_FLOW_MAKE) do-5_1_grt

$(TWOLANE_RESULTS)/5_2_route.odb: $(TWOLANE_RESULTS)/5_1_grt.odb $(TWOLANE_STAMPS)/detailed_route
	$(TWOLANE_FLOW_MAKE) do-5_2_route

$(TWOLANE_RESULTS)/5_route.odb: $(TWOLANE_RESULTS)/5_2_route.odb $(TWOLANE_STAMPS)/fill
	$(TWOLANE_FLOW_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc

$(TWOLANE_RESULTS)/6_final.odb: $(TWOLANE_RESULTS)/5_route.odb $(TWOLANE_STAMPS)/finish
	$(TWOLANE_FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(TWOLANE_RESULTS)/6_final.def $(TWOLANE_RESULTS)/6_final.v: $(TWOLANE_RESULTS)/6_final.odb

$(TWOLANE_RESULTS)/6_final.gds: $(TWOLANE_RESULTS)/6_final.odb $(TWOLANE_SRAM_LEF)
	$(TWOLANE_FLOW_MAKE) do-gds

twolane-floorplan: $(TWOLANE_RESULTS)/2_floorplan.odb
twolane-place: $(TWOLANE_RESULTS)/3_place.odb
twolane-cts: $(TWOLANE_RESULTS)/4_cts.odb

twolane-global-route: $(TWOLANE_RESULTS)/5_1_grt.odb
	@grep -h -A 9 'Final congestion report' $(TWOLANE_LOGS)/5_1_grt.log
	@grep -h 'net violations' $(TWOLANE_LOGS)/5_1_grt.log | tail -n 1

twolane-route: $(TWOLANE_RESULTS)/5_route.odb

# FINAL FILES
$(TWOLANE_FLOW_DIR)/final.gds: $(TWOLANE_RESULTS)/6_final.gds flow/gds_pins.py
	$(FLOW_PYTHON) flow/gds_pins.py $< $@ cfb

$(TWOLANE_FLOW_DIR)/final.def: $(TWOLANE_RESULTS)/6_final.def
	cp $< $@

$(TWOLANE_FLOW_DIR)/final.v: $(TWOLANE_RESULTS)/6_final.v
	cp $< $@

$(TWOLANE_FLOW_DIR)/final.odb: $(TWOLANE_RESULTS)/6_final.odb
	cp $< $@

# SIGN-OFF TIMING
# Each mode and corner in a session of its own, from the kit's extraction rules, as for the
# base.
$(TWOLANE_TIMING)/summary.txt: FLOW_SDC = $(TWOLANE_SDC)
$(eval $(call signoff_timing,$(TWOLANE_FLOW_DIR)))

twolane-timing: $(TWOLANE_TIMING)/summary.txt
	@cat $<

twolane-final: $(TWOLANE_FLOW_DIR)/final.gds $(TWOLANE_FLOW_DIR)/final.def $(TWOLANE_FLOW_DIR)/final.v \
	$(TWOLANE_FLOW_DIR)/final.odb twolane-timing

# PLACED VIEWS
$(TWOLANE_FLOW_DIR)/cfb_placed.def: $(TWOLANE_RESULTS)/3_place.odb flow/write_def.tcl
	DB=$< DEF=$@ NETLIST=$(TWOLANE_FLOW_DIR)/cfb_placed.v $(OPENROAD_EXE) -exit -no_splash -threads 4 flow/write_def.tcl

$(TWOLANE_FLOW_DIR)/cfb_placed.v: $(TWOLANE_FLOW_DIR)/cfb_placed.def

twolane-placed-def: $(TWOLANE_FLOW_DIR)/cfb_placed.def

$(TWOLANE_FLOW_DIR)/cfb_placed.png: $(TWOLANE_FLOW_DIR)/cfb_placed.def $(TWOLANE_SRAM_LEF) flow/picture.tcl
	DEF=$< PNG=$@ SRAM_LEF=$(TWOLANE_SRAM_LEF) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 4 flow/picture.tcl

twolane-picture: $(TWOLANE_FLOW_DIR)/cfb_placed.png

twolane-early: $(TWOLANE_FLOW_DIR)/cfb_placed.def $(TWOLANE_NETLIST)
	signoff run signoff/cfb_2lane.toml --early $< --out build/signoff-early-twolane

# EQUIVALENCE
# The derivative's synthesized, placed and final netlists against the patched RTL, the
# last two with scan held off.
define twolane_equiv
$(BUILD)/equiv/twolane-$(1)/inputs.sha: $(2) $(TWOLANE_NETLIST) $(TWOLANE_DIR)/sources.done FORCE
	$$(call stamp,$$@,$(2) $(TWOLANE_NETLIST) $$(TWOLANE_RTL) $$(EQUIV_SCRIPT) $$(TOOLS_DIR)/tools.mk,lanes=$$(TWOLANE_LANES) scan=$(3) $$$$($$(EQUIV) --version))

$(BUILD)/equiv/twolane-$(1)/passed: private RTL = $$(TWOLANE_RTL)
$(BUILD)/equiv/twolane-$(1)/passed: $(BUILD)/equiv/twolane-$(1)/inputs.sha
	rm -f $$@
	$$(call equiv_run,$$(@D),$(2),$(TWOLANE_SYNTH_DIR)/stages,$$(TWOLANE_LANES),$(3))
	touch $$@

twolane-equiv-$(1): $(BUILD)/equiv/twolane-$(1)/passed
endef

$(eval $(call twolane_equiv,synth,$(TWOLANE_NETLIST),0))
$(eval $(call twolane_equiv,placed,$(TWOLANE_FLOW_DIR)/cfb_placed.v,1))
$(eval $(call twolane_equiv,final,$(TWOLANE_FLOW_DIR)/final.v,1))

# CLOCK INSERTION AND RESET SPREAD
# The memories' port 1 clocks stop at their shut gates and are listed by name.
twolane-clock-insertion twolane-clock-insertion-cts: export CLOCK_STOPPED = clk1
twolane-clock-insertion-cts: FLOW_SDC = $(TWOLANE_SDC)
twolane-clock-insertion-cts: $(TWOLANE_RESULTS)/4_cts.odb
	$(call clock_insertion_run,$<,$(TWOLANE_REPORTS)/clock_insertion)

twolane-clock-insertion: FLOW_SDC = $(TWOLANE_SDC)
twolane-clock-insertion: $(TWOLANE_FLOW_DIR)/final.odb $(foreach corner,$(TIMING_CORNERS),$(TWOLANE_TIMING)/$(corner).spef)
	$(call clock_insertion_run,$<,$(TWOLANE_TIMING)/clock_insertion,$(TWOLANE_TIMING))

$(TWOLANE_TIMING)/reset_spread_%.txt: $(TWOLANE_FLOW_DIR)/final.odb $(TWOLANE_TIMING)/%.spef flow/reset_spread.tcl \
		flow/corner_session.tcl $(TWOLANE_SDC) $(FLOW_SRAM_LIB) $(RESET_SPREAD_BENCH)
	rm -f $@
	@log=$$(CORNER=$* DB=$(TWOLANE_FLOW_DIR)/final.odb SPEF=$(TWOLANE_TIMING)/$*.spef SDC=$(TWOLANE_SDC) SRAM_LIB=$(FLOW_SRAM_LIB) \
		BENCH=$(RESET_SPREAD_BENCH) REPORT=$@ $(OPENROAD_EXE) -exit -no_splash -threads 4 flow/reset_spread.tcl 2>&1) || \
		{ echo "$$log" | grep -v '^read \|generated-by\|INFO' | tail -n 20; rm -f $@; exit 1; }
	test -s $@

TWOLANE_RESET_SPREAD = $(foreach corner,$(TIMING_CORNERS),$(TWOLANE_TIMING)/reset_spread_$(corner).txt)

twolane-reset-spread: $(TWOLANE_RESET_SPREAD)
	@for report in $^; do sed -n '/^group/,$$p' $$report; echo; done
	! grep -h 'WIDER than' $^

# SCAN SHIFT AND FOUR-STATE RESET ON THE FINAL NETLIST
twolane-scan-sim: $(TWOLANE_FLOW_DIR)/final.v
	$(MAKE) scan_sim SCAN_NETLIST=$< SCAN_REPORT=$(TWOLANE_REPORTS)/scan_chains.rpt CHECKS_DIR=$(BUILD)/checks/twolane

twolane-xcheck: $(TWOLANE_DIR)/sources.done $(TWOLANE_FLOW_DIR)/final.v
	$(MAKE) xcheck-rtl XCHECK_RTL="$(TWOLANE_RTL)" CHECKS_DIR=$(BUILD)/checks/twolane
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(TWOLANE_FLOW_DIR)/final.v CHECKS_DIR=$(BUILD)/checks/twolane

# GLOBAL-ROUTE FIGURES
# Each idea is judged at global route before any detailed route: overflow and wire length
# from the router, and per mode the worst setup slack at ss and hold slack at ff on
# global-route parasitics, each in a session of its own, with the memories' supply check.
TWOLANE_JUDGE = $(TWOLANE_FLOW_DIR)/judge
TWOLANE_JUDGE_RUN = SDC=$(TWOLANE_SDC) SRAM_LIB=$(TWOLANE_SRAM_LIB) ROUTING_LAYERS=flow/global_route_setup.tcl \
	CFB_PADDING_TCL=flow/padding.tcl MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 MIN_CLK_ROUTING_LAYER=met3 \
	$(OPENROAD_EXE) -exit -no_splash -threads 4 flow/compact/judge.tcl

$(TWOLANE_JUDGE)/summary.txt: $(TWOLANE_RESULTS)/5_1_grt.odb flow/compact/judge.tcl flow/global_route_setup.tcl $(TWOLANE_SDC)
	mkdir -p $(@D)
	{ grep -h -A 9 'Final congestion report' $(TWOLANE_LOGS)/5_1_grt.log | tail -n 7; \
	  grep -h 'GRT-0018' $(TWOLANE_LOGS)/5_1_grt.log | tail -n 1; \
	  for mode in $(TIMING_MODES); do for corner in slow fast; do \
		DB=$< MODE=$$mode CORNER=$$corner REPORT_PREFIX=$(@D)/$$mode-$$corner $(TWOLANE_JUDGE_RUN) > $(@D)/$$mode-$$corner.log 2>&1 || exit 1; \
		grep '^JUDGE' $(@D)/$$mode-$$corner.log || exit 1; \
	  done; done; } > $@.new
	mv $@.new $@

twolane-judge: $(TWOLANE_JUDGE)/summary.txt
	@cat $<

# HAND-OFF VIEWS
# The same views as for the other configurations, from the derivative's final database. The
# rules take the SDC and the folder when they are defined, so the derivative's are set around
# them.
TWOLANE_HANDOFF_DIR = $(HANDOFF_DIR)/twolane-views
HANDOFF_SAVED_DIR := $(HANDOFF_DIR)
HANDOFF_SAVED_SDC := $(FLOW_SDC)
HANDOFF_DIR := $(TWOLANE_HANDOFF_DIR)
FLOW_SDC := $(TWOLANE_SDC)

$(HANDOFF_DIR)/work/views.sdc: $(TWOLANE_SDC)
	mkdir -p $(@D)
	sed '/^ *set_driving_cell/d' $< > $@

$(eval $(call handoff_revision,twolane,$(TWOLANE_FLOW_DIR)))

HANDOFF_DIR := $(HANDOFF_SAVED_DIR)
FLOW_SDC := $(HANDOFF_SAVED_SDC)
TWOLANE_LEF = $(TWOLANE_HANDOFF_DIR)/twolane/cfb.lef

handoff: handoff-twolane

# POWER
# Sign-off's power check alone on the derivative's final layout, in a folder of its own, and
# the breakdown of the low-power derivative's and the derivative's whole sign-off runs.
TWOLANE_POWER_OUT = $(BUILD)/signoff-power-twolane

.PHONY: twolane-power twolane-power-breakdown

twolane-power: $(TWOLANE_FLOW_DIR)/final.def $(TWOLANE_FLOW_DIR)/final.gds $(TWOLANE_NETLIST)
	signoff run signoff/cfb_2lane.toml --only power --out $(TWOLANE_POWER_OUT)
	python3 scripts/power_breakdown.py --lanes 2 $(TWOLANE_POWER_OUT)

twolane-power-breakdown:
	python3 scripts/power_breakdown.py $(BUILD)/signoff-lp
	python3 scripts/power_breakdown.py --lanes 2 $(BUILD)/signoff-twolane

# GATE BALANCE
# The flops behind the lane stage gates against the free ones at clock tree synthesis, at
# ss. The bad input is the derivative's own tree held to a 0.02 ns limit, which its offset
# must fail. The low-power revision's tree served until release 1.7, and its release 1.8
# tree balances within the 0.05 ns limit too.
TWOLANE_BALANCE_LIMIT = 0.05
TWOLANE_BALANCE_BAD_LIMIT = 0.02
twolane_balance_run = CLOCK_CORNER=slow CLOCK_DB=$(1) CLOCK_SDC=$(TWOLANE_SDC) SRAM_LIB=$(TWOLANE_SRAM_LIB) \
	BALANCE_LIMIT=$(3) $(OPENROAD_EXE) -exit -no_splash -threads 4 twolane/gate_balance.tcl > $(2) 2>&1

.PHONY: twolane-gate-balance twolane-gate-balance-bad

twolane-gate-balance: $(TWOLANE_RESULTS)/4_cts.odb twolane/gate_balance.tcl $(TWOLANE_SRAM_LIB)
	$(call twolane_balance_run,$<,$(TWOLANE_REPORTS)/gate_balance.txt,$(TWOLANE_BALANCE_LIMIT)) || { grep '^BALANCE' $(TWOLANE_REPORTS)/gate_balance.txt; false; }
	grep '^BALANCE' $(TWOLANE_REPORTS)/gate_balance.txt

twolane-gate-balance-bad: $(TWOLANE_RESULTS)/4_cts.odb twolane/gate_balance.tcl $(TWOLANE_SRAM_LIB)
	mkdir -p $(TWOLANE_DIR)/checks
	! $(call twolane_balance_run,$<,$(TWOLANE_DIR)/checks/gate_balance_tight.txt,$(TWOLANE_BALANCE_BAD_LIMIT))
	grep '^BALANCE FAIL: flops behind the lane stage gates' $(TWOLANE_DIR)/checks/gate_balance_tight.txt

# ROUTED PICTURE
# The final layout drawn as the placed one is, for the run record.
$(TWOLANE_FLOW_DIR)/cfb_routed.png: $(TWOLANE_FLOW_DIR)/final.def $(TWOLANE_SRAM_LEF) flow/picture.tcl
	DEF=$< PNG=$@ SRAM_LEF=$(TWOLANE_SRAM_LEF) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 4 flow/picture.tcl

.PHONY: twolane-routed-picture

twolane-routed-picture: $(TWOLANE_FLOW_DIR)/cfb_routed.png

# MEMORY PATHS
# The worst path at the memories' port 0 inputs, the clock gates' enables and the read
# data, at ss, tt and ff on the final layout.
.PHONY: twolane-memory-paths

twolane-memory-paths: $(TWOLANE_FLOW_DIR)/final.odb $(foreach corner,$(TIMING_CORNERS),$(TWOLANE_TIMING)/$(corner).spef) lp/memory_paths.tcl
	for corner in $(TIMING_CORNERS); do \
		CORNER=$$corner DB=$< SDC=$(TWOLANE_SDC) SRAM_LIB=$(TWOLANE_SRAM_LIB) SPEF=$(TWOLANE_TIMING)/$$corner.spef \
			$(OPENROAD_EXE) -exit -no_splash -threads 4 lp/memory_paths.tcl > $(TWOLANE_TIMING)/memory_paths_$$corner.txt 2>&1 || exit 1; \
		grep '^MEMORY' $(TWOLANE_TIMING)/memory_paths_$$corner.txt | sed "s/^/$$corner /"; \
		! grep -q '^MEMORY .* none' $(TWOLANE_TIMING)/memory_paths_$$corner.txt || exit 1; \
	done

-include twolane/checks.mk
