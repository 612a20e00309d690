# LAYOUT SETTINGS
MERGED_CONFIG = merged/config.mk
MERGED_FLOW_DIR ?= $(MERGED_DIR)/flow
MERGED_RESULTS = $(MERGED_FLOW_DIR)/results/sky130hd/cfb/base
MERGED_REPORTS = $(MERGED_FLOW_DIR)/reports/sky130hd/cfb/base
MERGED_LOGS = $(MERGED_FLOW_DIR)/logs/sky130hd/cfb/base
MERGED_STAMPS = $(MERGED_FLOW_DIR)/stamps
MERGED_TIMING = $(MERGED_FLOW_DIR)/timing
MERGED_SRAM_LEF = $(MERGED_FLOW_DIR)/macros/$(FLOW_SRAM).lef
MERGED_SRAM_LIB = $(MERGED_FLOW_DIR)/macros/$(FLOW_SRAM).lib
MERGED_SPEF = $(foreach corner,$(TIMING_CORNERS),$(MERGED_TIMING)/$(corner).spef)

MERGED_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(MERGED_CONFIG) CFB_LANES=$(MERGED_LANES) \
	WORK_HOME=$(abspath $(MERGED_FLOW_DIR)) FLOW_BUILD=$(abspath $(MERGED_FLOW_DIR)) \
	SYNTH_NETLIST_FILES=$(abspath $(MERGED_NETLIST)) SDC_FILE=$(abspath $(MERGED_SDC)) OPENROAD_EXE=$(OPENROAD_EXE)

.PHONY: merged-floorplan merged-place merged-cts merged-global-route merged-route merged-final merged-timing \
	merged-placed-def merged-picture merged-routed-picture merged-early merged-equiv-synth merged-equiv-placed \
	merged-equiv-final merged-judge merged-clock-insertion merged-clock-insertion-cts merged-reset-spread \
	merged-scan-sim merged-xcheck merged-power merged-memory-paths handoff-merged

# MACRO VIEWS
# The same run-time copies as the base's, in the derivative's folder.
$(MERGED_SRAM_LEF): $(FLOW_SRAM_VIEWS)/lef/$(FLOW_SRAM).lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(MERGED_SRAM_LIB): $(FLOW_SRAM_VIEWS)/lib/$(FLOW_SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# STAGE STAMPS
# Each stamp holds the content of what its stage reads: the derivative's settings and
# scripts, and the base scripts that it reads unchanged.
merged_section = awk -v first='$(1)' -v last='$(2)' '/^\# [A-Z ]+$$/ { section = substr($$0, 3) } \
	section == first { on = 1 } section == last { on = 0 } on' $(MERGED_CONFIG)

MERGED_FLOORPLAN_FILES = $(MERGED_NETLIST) $(MERGED_SDC) $(MERGED_SRAM_LEF) $(MERGED_SRAM_LIB) tools/tools.mk \
	flow/routing_layers.tcl merged/macros.tcl merged/pins.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_pins.tcl \
	flow/scan_swap.tcl
MERGED_PLACE_FILES = flow/global_place_hook.tcl flow/checks.tcl flow/sdc_check.tcl flow/padding.tcl \
	flow/detail_place_hook.tcl merged/spares_chains.tcl
MERGED_CTS_FILES = merged/cts_setup.tcl flow/cts_repair.tcl flow/port_buffers.tcl flow/test_controls.tcl
MERGED_GRT_FILES = fast/global_route_hook.tcl tb/cfb_reset_skew_tb.sv flow/global_route_setup.tcl flow/antenna_repair.tcl \
	flow/test_controls.tcl flow/padding.tcl
MERGED_DRT_FILES = flow/padding.tcl

$(MERGED_STAMPS)/floorplan: FORCE $(MERGED_FLOORPLAN_FILES)
	$(call write_stamp,sha256sum $(MERGED_FLOORPLAN_FILES); awk '/^\# PLACEMENT$$/ { exit } 1' $(MERGED_CONFIG))

$(MERGED_STAMPS)/place: FORCE $(MERGED_PLACE_FILES)
	$(call write_stamp,sha256sum $(MERGED_PLACE_FILES); $(call merged_section,PLACEMENT,CLOCK TREE))

$(MERGED_STAMPS)/cts: FORCE $(MERGED_CTS_FILES)
	$(call write_stamp,sha256sum $(MERGED_CTS_FILES); $(call merged_section,CLOCK TREE,GLOBAL ROUTE))

$(MERGED_STAMPS)/global_route: FORCE $(MERGED_GRT_FILES)
	$(call write_stamp,sha256sum $(MERGED_GRT_FILES); $(call merged_section,GLOBAL ROUTE,DETAILED ROUTE))

$(MERGED_STAMPS)/detailed_route: FORCE $(MERGED_DRT_FILES)
	$(call write_stamp,sha256sum $(MERGED_DRT_FILES); $(call merged_section,DETAILED ROUTE,FILL))

$(MERGED_STAMPS)/fill: FORCE
	$(call write_stamp,$(call merged_section,FILL,FINISH))

$(MERGED_STAMPS)/finish: FORCE
	$(call write_stamp,$(call merged_section,FINISH,END))

# STAGES
$(MERGED_RESULTS)/2_floorplan.odb: $(MERGED_STAMPS)/floorplan
	mkdir -p $(MERGED_RESULTS)
	cp $(MERGED_NETLIST) $(MERGED_RESULTS)/1_2_yosys.v
	cp $(MERGED_SDC) $(MERGED_RESULTS)/1_2_yosys.sdc
	$(MERGED_FLOW_MAKE) do-1_synth do-floorplan

$(MERGED_RESULTS)/3_3_place_gp.odb: $(MERGED_RESULTS)/2_floorplan.odb $(MERGED_STAMPS)/place
	$(MERGED_FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(MERGED_RESULTS)/3_place.odb: $(MERGED_RESULTS)/3_3_place_gp.odb
	$(MERGED_FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(MERGED_RESULTS)/4_cts.odb: $(MERGED_RESULTS)/3_place.odb $(MERGED_STAMPS)/cts
	$(MERGED_FLOW_MAKE) do-cts

$(MERGED_RESULTS)/5_1_grt.odb: $(MERGED_RESULTS)/4_cts.odb $(MERGED_STAMPS)/global_route
	$(MERGED_FLOW_MAKE) do-5_1_grt

$(MERGED_RESULTS)/5_2_route.odb: $(MERGED_RESULTS)/5_1_grt.odb $(MERGED_STAMPS)/detailed_route
	$(MERGED_FLOW_MAKE) do-5_2_route

$(MERGED_RESULTS)/5_route.odb: $(MERGED_RESULTS)/5_2_route.odb $(MERGED_STAMPS)/fill
	$(MERGED_FLOW_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc

$(MERGED_RESULTS)/6_final.odb: $(MERGED_RESULTS)/5_route.odb $(MERGED_STAMPS)/finish
	$(MERGED_FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(MERGED_RESULTS)/6_final.def $(MERGED_RESULTS)/6_final.v: $(MERGED_RESULTS)/6_final.odb

$(MERGED_RESULTS)/6_final.gds: $(MERGED_RESULTS)/6_final.odb $(MERGED_SRAM_LEF)
	$(MERGED_FLOW_MAKE) do-gds

merged-floorplan: $(MERGED_RESULTS)/2_floorplan.odb
merged-place: $(MERGED_RESULTS)/3_place.odb
merged-cts: $(MERGED_RESULTS)/4_cts.odb

merged-global-route: $(MERGED_RESULTS)/5_1_grt.odb
	@grep -h -A 9 'Final congestion report' $(MERGED_LOGS)/5_1_grt.log
	@grep -h 'net violations' $(MERGED_LOGS)/5_1_grt.log | tail -n 1

merged-route: $(MERGED_RESULTS)/5_route.odb

# FINAL FILES
$(MERGED_FLOW_DIR)/final.gds: $(MERGED_RESULTS)/6_final.gds flow/gds_pins.py
	$(FLOW_PYTHON) flow/gds_pins.py $< $@ cfb

$(MERGED_FLOW_DIR)/final.def: $(MERGED_RESULTS)/6_final.def
	cp $< $@

$(MERGED_FLOW_DIR)/final.v: $(MERGED_RESULTS)/6_final.v
	cp $< $@

$(MERGED_FLOW_DIR)/final.odb: $(MERGED_RESULTS)/6_final.odb
	cp $< $@

# SIGN-OFF TIMING
# Each mode and corner in a session of its own, from the kit's extraction rules, as for the base.
$(MERGED_TIMING)/summary.txt: FLOW_SDC = $(MERGED_SDC)
$(eval $(call signoff_timing,$(MERGED_FLOW_DIR)))

merged-timing: $(MERGED_TIMING)/summary.txt
	@cat $<

merged-final: $(MERGED_FLOW_DIR)/final.gds $(MERGED_FLOW_DIR)/final.def $(MERGED_FLOW_DIR)/final.v \
	$(MERGED_FLOW_DIR)/final.odb merged-timing

# PLACED VIEWS
$(MERGED_FLOW_DIR)/cfb_placed.def: $(MERGED_RESULTS)/3_place.odb flow/write_def.tcl
	DB=$< DEF=$@ NETLIST=$(MERGED_FLOW_DIR)/cfb_placed.v $(OPENROAD_EXE) -exit -no_splash -threads 4 flow/write_def.tcl

$(MERGED_FLOW_DIR)/cfb_placed.v: $(MERGED_FLOW_DIR)/cfb_placed.def

merged-placed-def: $(MERGED_FLOW_DIR)/cfb_placed.def

$(MERGED_FLOW_DIR)/cfb_placed.png: $(MERGED_FLOW_DIR)/cfb_placed.def $(MERGED_SRAM_LEF) flow/picture.tcl
	DEF=$< PNG=$@ SRAM_LEF=$(MERGED_SRAM_LEF) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 4 flow/picture.tcl

merged-picture: $(MERGED_FLOW_DIR)/cfb_placed.png

merged-early: $(MERGED_FLOW_DIR)/cfb_placed.def $(MERGED_NETLIST)
	signoff run signoff/cfb_merged.toml --early $< --out $(BUILD)/signoff-merged-early

# EQUIVALENCE
# The derivative's synthesized, placed and final netlists against its RTL, the last two
# with scan held off.
define merged_equiv
$(BUILD)/equiv/merged-$(1)/inputs.sha: $(2) $(MERGED_NETLIST) $(MERGED_DIR)/sources.done FORCE
	$$(call stamp,$$@,$(2) $(MERGED_NETLIST) $$(MERGED_RTL) $$(EQUIV_SCRIPT) $$(TOOLS_DIR)/tools.mk,lanes=$$(MERGED_LANES) scan=$(3) $$$$($$(EQUIV) --version))

$(BUILD)/equiv/merged-$(1)/passed: private RTL = $$(MERGED_RTL)
$(BUILD)/equiv/merged-$(1)/passed: $(BUILD)/equiv/merged-$(1)/inputs.sha
	rm -f $$@
	$$(call equiv_run,$$(@D),$(2),$(MERGED_SYNTH_DIR)/stages,$$(MERGED_LANES),$(3))
	touch $$@

merged-equiv-$(1): $(BUILD)/equiv/merged-$(1)/passed
endef

$(eval $(call merged_equiv,synth,$(MERGED_NETLIST),0))
$(eval $(call merged_equiv,placed,$(MERGED_FLOW_DIR)/cfb_placed.v,1))
$(eval $(call merged_equiv,final,$(MERGED_FLOW_DIR)/final.v,1))

# CLOCK INSERTION AND RESET SPREAD
# Both ports of every memory are clocked, so no pin may be stopped.
merged-clock-insertion merged-clock-insertion-cts: export CLOCK_STOPPED =
merged-clock-insertion-cts: FLOW_SDC = $(MERGED_SDC)
merged-clock-insertion-cts: FLOW_SRAM_LIB = $(MERGED_SRAM_LIB)
merged-clock-insertion-cts: $(MERGED_RESULTS)/4_cts.odb
	$(call clock_insertion_run,$<,$(MERGED_REPORTS)/clock_insertion)

merged-clock-insertion: FLOW_SDC = $(MERGED_SDC)
merged-clock-insertion: FLOW_SRAM_LIB = $(MERGED_SRAM_LIB)
merged-clock-insertion: $(MERGED_FLOW_DIR)/final.odb $(MERGED_SPEF)
	$(call clock_insertion_run,$<,$(MERGED_TIMING)/clock_insertion,$(MERGED_TIMING))

$(MERGED_TIMING)/reset_spread_%.txt: $(MERGED_FLOW_DIR)/final.odb $(MERGED_TIMING)/%.spef flow/reset_spread.tcl \
		flow/corner_session.tcl $(MERGED_SDC) $(MERGED_SRAM_LIB) $(RESET_SPREAD_BENCH)
	rm -f $@
	@log=$$(CORNER=$* DB=$(MERGED_FLOW_DIR)/final.odb SPEF=$(MERGED_TIMING)/$*.spef SDC=$(MERGED_SDC) SRAM_LIB=$(MERGED_SRAM_LIB) \
		BENCH=$(RESET_SPREAD_BENCH) REPORT=$@ $(OPENROAD_EXE) -exit -no_splash -threads 4 flow/reset_spread.tcl 2>&1) || \
		{ echo "$$log" | grep -v '^read \|generated-by\|INFO' | tail -n 20; rm -f $@; exit 1; }
	test -s $@

MERGED_RESET_SPREAD = $(foreach corner,$(TIMING_CORNERS),$(MERGED_TIMING)/reset_spread_$(corner).txt)

merged-reset-spread: $(MERGED_RESET_SPREAD)
	@for report in $^; do sed -n '/^group/,$$p' $$report; echo; done
	! grep -h 'WIDER than' $^

# SCAN SHIFT AND FOUR-STATE RESET ON THE FINAL NETLIST
merged-scan-sim: $(MERGED_FLOW_DIR)/final.v
	$(MAKE) scan_sim SCAN_NETLIST=$< SCAN_REPORT=$(MERGED_REPORTS)/scan_chains.rpt CHECKS_DIR=$(BUILD)/checks/merged

merged-xcheck: $(MERGED_DIR)/sources.done $(MERGED_FLOW_DIR)/final.v
	$(MAKE) xcheck-rtl XCHECK_RTL="$(MERGED_RTL)" CHECKS_DIR=$(BUILD)/checks/merged
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(MERGED_FLOW_DIR)/final.v CHECKS_DIR=$(BUILD)/checks/merged

# GLOBAL-ROUTE FIGURES
# Each idea is judged at global route before any detailed route: overflow and wire length
# from the router, and per mode the worst setup slack at ss and hold slack at ff on
# global-route parasitics, each in a session of its own, with the memories' supply check.
MERGED_JUDGE = $(MERGED_DIR)/judge
MERGED_JUDGE_RUN = SDC=$(MERGED_SDC) SRAM_LIB=$(MERGED_SRAM_LIB) ROUTING_LAYERS=flow/global_route_setup.tcl \
	CFB_PADDING_TCL=flow/padding.tcl MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 MIN_CLK_ROUTING_LAYER=met3 \
	$(OPENROAD_EXE) -exit -no_splash -threads 4 flow/compact/judge.tcl

$(MERGED_JUDGE)/summary.txt: $(MERGED_RESULTS)/5_1_grt.odb flow/compact/judge.tcl flow/global_route_setup.tcl $(MERGED_SDC)
	mkdir -p $(@D)
	{ grep -h -A 9 'Final congestion report' $(MERGED_LOGS)/5_1_grt.log | tail -n 7; \
	  grep -h 'GRT-0018' $(MERGED_LOGS)/5_1_grt.log | tail -n 1; \
	  for mode in $(TIMING_MODES); do for corner in slow fast; do \
		DB=$< MODE=$$mode CORNER=$$corner REPORT_PREFIX=$(@D)/$$mode-$$corner $(MERGED_JUDGE_RUN) > $(@D)/$$mode-$$corner.log 2>&1 || exit 1; \
		grep '^JUDGE' $(@D)/$$mode-$$corner.log || exit 1; \
	  done; done; } > $@.new
	mv $@.new $@

merged-judge: $(MERGED_JUDGE)/summary.txt
	@cat $<

# HAND-OFF VIEWS
# The same views as for the other configurations, from the derivative's final database. The
# rules take the SDC, the memory view and the folder when they are defined, so the
# derivative's are set around them.
MERGED_HANDOFF_DIR = $(HANDOFF_DIR)/merged-views
HANDOFF_SAVED_DIR := $(HANDOFF_DIR)
HANDOFF_SAVED_SDC := $(FLOW_SDC)
HANDOFF_SAVED_SRAM_LIB := $(FLOW_SRAM_LIB)
HANDOFF_DIR := $(MERGED_HANDOFF_DIR)
FLOW_SDC := $(MERGED_SDC)
FLOW_SRAM_LIB := $(MERGED_SRAM_LIB)

$(HANDOFF_DIR)/work/views.sdc: $(MERGED_SDC)
	mkdir -p $(@D)
	sed '/^ *set_driving_cell/d' $< > $@

$(eval $(call handoff_revision,merged,$(MERGED_FLOW_DIR)))

HANDOFF_DIR := $(HANDOFF_SAVED_DIR)
FLOW_SDC := $(HANDOFF_SAVED_SDC)
FLOW_SRAM_LIB := $(HANDOFF_SAVED_SRAM_LIB)

handoff: handoff-merged

# POWER
# Sign-off's power check alone on the derivative's final layout, in a folder of its own,
# with the breakdown of its three lane memories and the alignment memory.
MERGED_POWER_OUT = $(BUILD)/signoff-merged-power

merged-power: $(MERGED_FLOW_DIR)/final.def $(MERGED_FLOW_DIR)/final.gds $(MERGED_NETLIST)
	signoff run signoff/cfb_merged.toml --only power --out $(MERGED_POWER_OUT)
	python3 scripts/power_breakdown.py --lanes $(MERGED_LANES) --memories $$(($(MERGED_LANES) + 1)) $(MERGED_POWER_OUT)

# The breakdown of the derivative's whole sign-off run, with the memories' share, and the same
# breakdown held to the base's ten memories, which must fail.
MERGED_POWER_BAD_DIR = $(MERGED_DIR)/checks/power_bad

.PHONY: merged-power-breakdown merged-power-breakdown-bad

merged-power-breakdown:
	python3 scripts/power_breakdown.py --lanes $(MERGED_LANES) --memories $$(($(MERGED_LANES) + 1)) $(BUILD)/signoff-merged

merged-power-breakdown-bad: scripts/power_breakdown.py
	test -f $(BUILD)/signoff-merged/report.json
	mkdir -p $(MERGED_POWER_BAD_DIR)
	! python3 scripts/power_breakdown.py --lanes $(MERGED_LANES) --memories 10 $(BUILD)/signoff-merged > $(MERGED_POWER_BAD_DIR)/ten.log 2>&1
	grep -x 'FAIL: 4 memories in the instance table, not 10' $(MERGED_POWER_BAD_DIR)/ten.log

# ROUTED PICTURE
$(MERGED_FLOW_DIR)/cfb_routed.png: $(MERGED_FLOW_DIR)/final.def $(MERGED_SRAM_LEF) flow/picture.tcl
	DEF=$< PNG=$@ SRAM_LEF=$(MERGED_SRAM_LEF) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 4 flow/picture.tcl

merged-routed-picture: $(MERGED_FLOW_DIR)/cfb_routed.png

# MEMORY PATHS
# The worst path at the memories' port 0 inputs and port 1 addresses, out of both read
# ports, and from the staging buffer through the leak stage into stage A, at ss, tt and ff on
# the final layout.
merged-memory-paths: $(MERGED_FLOW_DIR)/final.odb $(MERGED_SPEF) merged/memory_paths.tcl
	for corner in $(TIMING_CORNERS); do \
		CORNER=$$corner DB=$< SDC=$(MERGED_SDC) SRAM_LIB=$(MERGED_SRAM_LIB) SPEF=$(MERGED_TIMING)/$$corner.spef \
			$(OPENROAD_EXE) -exit -no_splash -threads 4 merged/memory_paths.tcl > $(MERGED_TIMING)/memory_paths_$$corner.txt 2>&1 || exit 1; \
		grep '^MEMORY' $(MERGED_TIMING)/memory_paths_$$corner.txt | sed "s/^/$$corner /"; \
		! grep -q '^MEMORY .* none' $(MERGED_TIMING)/memory_paths_$$corner.txt || exit 1; \
	done

# FLOORPLAN CHECK
# The placed DEF against the derivative's own targets. Its spare share must fail against a
# netlist of twice the cells, and a copy of the DEF with lane 1's memory moved 200 um down
# into the band must fail on its channels.
MERGED_CHECKS = $(BUILD)/checks/merged

.PHONY: floorplan_check_merged floorplan_check_merged_final floorplan_check_merged_bad_share floorplan_check_merged_bad_channel

floorplan_check_merged: $(MERGED_FLOW_DIR)/cfb_placed.def $(MERGED_NETLIST)
	FLOW_BUILD=$(abspath $(MERGED_FLOW_DIR)) CFB_LANES=$(MERGED_LANES) python3 scripts/check_floorplan.py --outline merged \
		--def $(or $(FLOORPLAN_CHECK_MERGED_DEF),$<) --config $(MERGED_CONFIG) \
		--netlist $(or $(FLOORPLAN_CHECK_MERGED_NETLIST),$(MERGED_NETLIST))

floorplan_check_merged_final: $(MERGED_FLOW_DIR)/final.def $(MERGED_NETLIST)
	$(MAKE) --no-print-directory floorplan_check_merged FLOORPLAN_CHECK_MERGED_DEF=$<

floorplan_check_merged_bad_share: $(MERGED_FLOW_DIR)/cfb_placed.def $(MERGED_NETLIST)
	@mkdir -p $(MERGED_CHECKS)
	cat $(MERGED_NETLIST) $(MERGED_NETLIST) > $(MERGED_CHECKS)/twice.v
	! $(MAKE) --no-print-directory floorplan_check_merged FLOORPLAN_CHECK_MERGED_NETLIST=$(MERGED_CHECKS)/twice.v \
		> $(MERGED_CHECKS)/bad_share.log 2>&1
	grep '^FAIL  spare area' $(MERGED_CHECKS)/bad_share.log

floorplan_check_merged_bad_channel: $(MERGED_FLOW_DIR)/cfb_placed.def $(MERGED_NETLIST)
	@mkdir -p $(MERGED_CHECKS)
	awk '/^ *- u_lane\\\[1\\\]\.u_memory\.u_sram\.u_macro / { match($$0, /\( [0-9]+ [0-9]+ \)/); \
		split(substr($$0, RSTART + 2, RLENGTH - 4), at, " "); \
		$$0 = substr($$0, 1, RSTART - 1) "( " at[1] " " at[2] - 200000 " )" substr($$0, RSTART + RLENGTH) } 1' $< \
		> $(MERGED_CHECKS)/moved.def
	! cmp -s $< $(MERGED_CHECKS)/moved.def
	! $(MAKE) --no-print-directory floorplan_check_merged FLOORPLAN_CHECK_MERGED_DEF=$(MERGED_CHECKS)/moved.def \
		> $(MERGED_CHECKS)/bad_channel.log 2>&1
	grep '^FAIL  macro channels .*u_lane\[1\]\.u_memory\.u_sram\.u_macro' $(MERGED_CHECKS)/bad_channel.log
