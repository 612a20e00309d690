LANES ?= 3
FLOW_LANES := $(LANES)
FLOW_DIR := build/flow$(if $(filter-out 3,$(FLOW_LANES)),-lanes$(FLOW_LANES))
FLOW_RESULTS := $(FLOW_DIR)/results/sky130hd/cfb/base
FLOW_REPORTS := $(FLOW_DIR)/reports/sky130hd/cfb/base
FLOW_STAMPS := $(FLOW_DIR)/stamps
FLOW_NETLIST ?= build/synth/lanes$(FLOW_LANES)/cfb.v
FLOW_SDC ?= constraints/cfb.sdc

include tools/tools.mk
-include tools/flow_tools.mk

FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk CFB_LANES=$(FLOW_LANES) WORK_HOME=$(abspath $(FLOW_DIR)) FLOW_BUILD=$(abspath $(FLOW_DIR)) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) OPENROAD_EXE=$(OPENROAD_EXE)

.PHONY: floorplan global_place place cts clock_insertion trial_route picture placed_def early FORCE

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
	flow/routing_layers.tcl flow/macros.tcl flow/pins.tcl flow/tapcell.tcl flow/pdn.tcl \
	$(wildcard flow/scan_swap.tcl)
PLACE_FILES = flow/global_place_hook.tcl flow/checks.tcl flow/sdc_check.tcl flow/padding.tcl flow/detail_place_hook.tcl \
	$(wildcard flow/spares_chains.tcl)
CTS_FILES = flow/cts_setup.tcl flow/cts_repair.tcl

$(FLOW_STAMPS)/floorplan: FORCE $(FLOORPLAN_FILES)
	$(call write_stamp,echo lanes=$(FLOW_LANES); sha256sum $(FLOORPLAN_FILES); awk '/^\# PLACEMENT$$/ { exit } 1' flow/config.mk)

$(FLOW_STAMPS)/place: FORCE $(PLACE_FILES)
	$(call write_stamp,sha256sum $(PLACE_FILES); $(call config_section,PLACEMENT,CLOCK TREE))

$(FLOW_STAMPS)/cts: FORCE $(CTS_FILES)
	$(call write_stamp,sha256sum $(CTS_FILES); $(call config_section,CLOCK TREE,GLOBAL ROUTE))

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

clock_insertion: $(FLOW_RESULTS)/4_cts.odb
	for corner in $(CLOCK_CORNERS); do \
		CLOCK_DB=$(FLOW_RESULTS)/4_cts.odb CLOCK_SDC=$(FLOW_SDC) CLOCK_CAP=$(CLOCK_CAP) \
		CLOCK_CORNER=$$corner SRAM_LIB=$(FLOW_SRAM_LIB) \
			$(OPENROAD_EXE) -exit -no_splash -threads 4 scripts/clock_insertion.tcl \
			> $(FLOW_REPORTS)/clock_insertion_$$corner.txt; \
		status=$$?; grep -v '^read \|generated-by' $(FLOW_REPORTS)/clock_insertion_$$corner.txt | grep -v INFO; \
		[ $$status -eq 0 ] || exit $$status; \
	done

cts: clock_insertion

# TRIAL ROUTE
# Global route of the trial tree without repair, for overflow and layer use.
$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb flow/global_route_setup.tcl
	$(FLOW_MAKE) SKIP_INCREMENTAL_REPAIR=1 do-5_1_grt

trial_route: $(FLOW_RESULTS)/5_1_grt.odb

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
