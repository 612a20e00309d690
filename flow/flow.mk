LANES ?= 3
FLOW_LANES := $(LANES)
FLOW_DIR := build/flow$(if $(filter-out 3,$(FLOW_LANES)),-lanes$(FLOW_LANES))
FLOW_RESULTS := $(FLOW_DIR)/results/sky130hd/cfb/base
FLOW_REPORTS := $(FLOW_DIR)/reports/sky130hd/cfb/base
FLOW_STAMPS := $(FLOW_DIR)/stamps
FLOW_NETLIST ?= build/synth/lanes$(FLOW_LANES)/cfb.v
FLOW_SDC ?= constraints/cfb.sdc
TIMING_DIR := $(FLOW_DIR)/timing
TIMING_CORNERS = slow typical fast
TIMING_MODES = func shift capture
TIMING_SPEF = $(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/$(corner).spef)

include tools/tools.mk
-include tools/flow_tools.mk

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk CFB_LANES=$(FLOW_LANES) WORK_HOME=$(abspath $(FLOW_DIR)) FLOW_BUILD=$(abspath $(FLOW_DIR)) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) OPENROAD_EXE=$(OPENROAD_EXE)

.PHONY: floorplan global_place place cts clock_insertion clock_insertion_routed global_route route final gds timing handoff \
	picture placed_def early FORCE

# MACRO VIEWS
# The memory LEF gets an antenna gate area on every input so that the flow protects the
# nets into it, and the Liberty copy drops the 0.04 ns slew limit that no cell can meet.
FLOW_SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
FLOW_SRAM_VIEWS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
FLOW_SRAM_LEF := $(FLOW_DIR)/macros/$(FLOW_SRAM).lef
FLOW_SRAM_LIB := $(FLOW_DIR)/macros/$(FLOW_SRAM).lib

$(FLOW_SRAM_LEF): $(FLOW_SRAM_VIEWS)/lef/$(FLOW_SRAM).lef
	mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

$(FLOW_SRAM_LIB): $(FLOW_SRAM_VIEWS)/lib/$(FLOW_SRAM)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# STAGE STAMPS
# A stamp holds the content of what a stage reads, and is rewritten only when that changes,
# so each stage reruns exactly when one of its own inputs or settings is edited.
config_section = awk -v first='$(1)' -v last='$(2)' '/^\# [A-Z ]+$$/ { section = substr($$0, 3) } \
	section == first { on = 1 } section == last { on = 0 } on' flow/config.mk

define write_stamp
	@mkdir -p $(@D)
	@{ $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@) inputs changed"; fi
endef

FLOORPLAN_FILES = $(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_SRAM_LEF) $(FLOW_SRAM_LIB) tools/tools.mk \
	flow/taps.tcl flow/taps.txt flow/routing_layers.tcl flow/macros.tcl flow/macro_rows.tcl flow/pins.tcl flow/tapcell.tcl flow/pdn.tcl flow/pdn_pins.tcl \
	$(wildcard flow/scan_swap.tcl)
PLACE_FILES = flow/global_place_hook.tcl flow/checks.tcl flow/sdc_check.tcl flow/padding.tcl flow/detail_place_hook.tcl \
	$(wildcard flow/spares_chains.tcl)
CTS_FILES = flow/cts_setup.tcl flow/macro_rows.tcl flow/cts_repair.tcl flow/port_buffers.tcl flow/test_controls.tcl
GRT_FILES = fast/global_route_hook.tcl tb/cfb_reset_skew_tb.sv flow/global_route_setup.tcl flow/antenna_repair.tcl flow/test_controls.tcl flow/padding.tcl
DRT_FILES = flow/padding.tcl

$(FLOW_STAMPS)/floorplan: FORCE $(FLOORPLAN_FILES)
	$(call write_stamp,echo lanes=$(FLOW_LANES); sha256sum $(FLOORPLAN_FILES); awk '/^\# PLACEMENT$$/ { exit } 1' flow/config.mk)

$(FLOW_STAMPS)/place: FORCE $(PLACE_FILES)
	$(call write_stamp,sha256sum $(PLACE_FILES); $(call config_section,PLACEMENT,CLOCK TREE))

$(FLOW_STAMPS)/cts: FORCE $(CTS_FILES)
	$(call write_stamp,sha256sum $(CTS_FILES); $(call config_section,CLOCK TREE,GLOBAL ROUTE))

$(FLOW_STAMPS)/global_route: FORCE $(GRT_FILES)
	$(call write_stamp,sha256sum $(GRT_FILES); $(call config_section,GLOBAL ROUTE,DETAILED ROUTE))

$(FLOW_STAMPS)/detailed_route: FORCE $(DRT_FILES)
	$(call write_stamp,sha256sum $(DRT_FILES); $(call config_section,DETAILED ROUTE,FILL))

$(FLOW_STAMPS)/fill: FORCE
	$(call write_stamp,$(call config_section,FILL,FINISH))

$(FLOW_STAMPS)/finish: FORCE
	$(call write_stamp,$(call config_section,FINISH,END))

# FLOORPLAN
$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(FLOW_MAKE) do-1_synth do-floorplan

floorplan: $(FLOW_RESULTS)/2_floorplan.odb

# PLACEMENT
$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb $(FLOW_STAMPS)/place
	$(FLOW_MAKE) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(FLOW_MAKE) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

global_place: $(FLOW_RESULTS)/3_3_place_gp.odb
place: $(FLOW_RESULTS)/3_place.odb

# CLOCK TREE
$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_STAMPS)/cts
	$(FLOW_MAKE) do-cts

CLOCK_CAP ?= 3.5
CLOCK_CORNERS ?= slow typical fast

# $(call clock_insertion_run,DB,REPORT_PREFIX,SPEF_DIR) measures each corner, from extracted
# parasitics where SPEF_DIR is given and from placement estimates otherwise.
define clock_insertion_run
	for corner in $(CLOCK_CORNERS); do \
		CLOCK_DB=$(1) CLOCK_SDC=$(FLOW_SDC) CLOCK_CAP=$(CLOCK_CAP) \
		CLOCK_CORNER=$$corner SRAM_LIB=$(FLOW_SRAM_LIB) $(if $(3),CLOCK_SPEF=$(3)/$$corner.spef) \
			$(OPENROAD_EXE) -exit -no_splash -threads 4 scripts/clock_insertion.tcl \
			> $(2)_$$corner.txt; \
		status=$$?; grep -v '^read \|generated-by' $(2)_$$corner.txt | grep -v INFO; \
		[ $$status -eq 0 ] || exit $$status; \
	done
endef

clock_insertion: $(FLOW_RESULTS)/4_cts.odb
	$(call clock_insertion_run,$<,$(FLOW_REPORTS)/clock_insertion)

clock_insertion_routed: $(FLOW_DIR)/final.odb $(TIMING_SPEF)
	$(call clock_insertion_run,$<,$(TIMING_DIR)/clock_insertion,$(TIMING_DIR))

cts: clock_insertion

# GLOBAL ROUTE
# Repair on global-route parasitics, then antenna repair. Read the congestion report
# before the detailed route is started.
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_STAMPS)/global_route
	$(FLOW_MAKE) do-5_1_grt

global_route: $(FLOW_RESULTS)/5_1_grt.odb
	@grep -h -A 9 'Final congestion report' $(FLOW_DIR)/logs/sky130hd/cfb/base/5_1_grt.log
	@grep -h 'net violations' $(FLOW_DIR)/logs/sky130hd/cfb/base/5_1_grt.log | tail -n 1

# DETAILED ROUTE
$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_STAMPS)/detailed_route
	$(FLOW_MAKE) do-5_2_route

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_2_route.odb $(FLOW_STAMPS)/fill
	$(FLOW_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc

route: $(FLOW_RESULTS)/5_route.odb

# FINISH
# The final report extracts with the platform's rules. Sign-off timing is judged from
# the per-corner extraction below.
$(FLOW_RESULTS)/6_final.odb: $(FLOW_RESULTS)/5_route.odb $(FLOW_STAMPS)/finish
	$(FLOW_MAKE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(FLOW_RESULTS)/6_final.def $(FLOW_RESULTS)/6_final.v: $(FLOW_RESULTS)/6_final.odb

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/6_final.odb $(FLOW_SRAM_LEF)
	$(FLOW_MAKE) do-gds

# FINAL FILES
# Sign-off reads these fixed paths. The GDS gets its pin shapes copied to the drawing
# datatype, or wires of a level above could stop short of them.
FLOW_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(FLOW_DIR)/final.gds: $(FLOW_RESULTS)/6_final.gds flow/gds_pins.py
	$(FLOW_PYTHON) flow/gds_pins.py $< $@ cfb

$(FLOW_DIR)/final.def: $(FLOW_RESULTS)/6_final.def
	cp $< $@

$(FLOW_DIR)/final.v: $(FLOW_RESULTS)/6_final.v
	cp $< $@

$(FLOW_DIR)/final.odb: $(FLOW_RESULTS)/6_final.odb
	cp $< $@

gds: $(FLOW_DIR)/final.gds

final: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.odb timing

# SIGN-OFF TIMING
# Each corner is extracted with the kit's own rules, and each mode and corner is timed in a
# session of its own, as sign-off does. $(call signoff_timing,LAYOUT_DIR) gives the rules for
# the final layout in LAYOUT_DIR, so that revision B is timed as the base is.
define signoff_timing
$(1)/timing/%.spef: $(1)/final.odb flow/extract.tcl
	mkdir -p $$(@D)
	CORNER=$$* DB=$$< SPEF=$$@ $$(OPENROAD_EXE) -exit -no_splash -threads 4 flow/extract.tcl > $(1)/timing/extract_$$*.log 2>&1

$(1)/timing/summary.txt: $(foreach corner,$(TIMING_CORNERS),$(1)/timing/$(corner).spef) flow/final_timing.tcl flow/corner_session.tcl $$(FLOW_SDC) $$(FLOW_SRAM_LIB)
	for corner in $(TIMING_CORNERS); do for mode in $(TIMING_MODES); do \
		CORNER=$$$$corner MODE=$$$$mode DB=$(1)/final.odb SPEF=$(1)/timing/$$$$corner.spef SDC=$$(FLOW_SDC) \
		SRAM_LIB=$$(FLOW_SRAM_LIB) REPORT_DIR=$(1)/timing/$$$$mode/$$$$corner \
			$$(OPENROAD_EXE) -exit -no_splash -threads 4 flow/final_timing.tcl > $(1)/timing/$$$$mode-$$$$corner.log 2>&1 || exit 1; \
	done; done
	cat $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(1)/timing/$(mode)/$(corner)/summary.txt)) > $$@
endef

$(eval $(call signoff_timing,$(FLOW_DIR)))

timing: $(TIMING_DIR)/summary.txt
	@cat $<

# HAND-OFF VIEWS
include flow/handoff.mk

# PLACED VIEWS
$(FLOW_DIR)/cfb_placed.def: $(FLOW_RESULTS)/3_place.odb flow/write_def.tcl
	DB=$< DEF=$@ NETLIST=$(FLOW_DIR)/cfb_placed.v $(OPENROAD_EXE) -exit -no_splash -threads 4 flow/write_def.tcl

$(FLOW_DIR)/cfb_placed.v: $(FLOW_DIR)/cfb_placed.def

placed_def: $(FLOW_DIR)/cfb_placed.def

$(FLOW_DIR)/cfb_placed.png: $(FLOW_DIR)/cfb_placed.def $(FLOW_SRAM_LEF) flow/picture.tcl
	DEF=$< PNG=$@ SRAM_LEF=$(FLOW_SRAM_LEF) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 4 flow/picture.tcl

picture: $(FLOW_DIR)/cfb_placed.png

early: $(FLOW_DIR)/cfb_placed.def
	signoff run signoff/cfb.toml --early $< --out build/signoff-early$(if $(filter-out 3,$(FLOW_LANES)),-lanes$(FLOW_LANES))

# OWN CHECKS OF THE LAYOUT
include flow/taps.mk flow/reset_spread.mk flow/xor.mk
