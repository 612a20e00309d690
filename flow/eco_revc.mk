# REVISION C LAYOUT
# The ECO runs on revision B's signed-off database and leaves it as it is. Its result is
# finished, streamed and timed as revision B's is.
REVC_FLOW_DIR := build/revc/flow
REVC_RESULTS := $(REVC_FLOW_DIR)/results/sky130hd/cfb/revc
REVC_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk CFB_LANES=$(FLOW_LANES) FLOW_VARIANT=revc \
	WORK_HOME=$(abspath $(REVC_FLOW_DIR)) FLOW_BUILD=$(abspath $(FLOW_DIR)) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) OPENROAD_EXE=$(OPENROAD_EXE)

.PHONY: revc-eco revc-final revc-timing revc-synth equiv-revc revc-layer-xor revc-layer-xor-bad \
	scan_sim_revc xcheck_revc revc-picture revc-paths

$(REVC_RESULTS)/6_1_fill.odb: $(REVB_FLOW_DIR)/final.odb flow/eco_revc.tcl flow/revc_plan.tcl
	mkdir -p $(@D) $(REVC_FLOW_DIR)/reports
	cp $(REVB_RESULTS)/6_1_fill.sdc $(@D)/
	cp $(REVB_RESULTS)/5_route.sdc $(@D)/
	BASE_DB=$< OUT_DB=$@.new ECO_REPORT=$(REVC_FLOW_DIR)/reports/eco_cells.rpt ECO_DRC=$(REVC_FLOW_DIR)/reports/eco_drc.rpt \
	MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 MIN_CLK_ROUTING_LAYER=met3 \
		$(OPENROAD_EXE) -exit -no_splash -threads 4 flow/eco_revc.tcl > $(REVC_FLOW_DIR)/eco.log 2>&1 \
		|| { grep -v '^read \|generated-by' $(REVC_FLOW_DIR)/eco.log | tail -n 20; exit 1; }
	mv $@.new $@
	cat $(REVC_FLOW_DIR)/reports/eco_cells.rpt

revc-eco: $(REVC_RESULTS)/6_1_fill.odb

$(REVC_RESULTS)/6_final.odb: $(REVC_RESULTS)/6_1_fill.odb
	$(REVC_FLOW_MAKE) do-6_final.sdc do-6_report

$(REVC_RESULTS)/6_final.def $(REVC_RESULTS)/6_final.v: $(REVC_RESULTS)/6_final.odb

$(REVC_RESULTS)/6_final.gds: $(REVC_RESULTS)/6_final.odb $(FLOW_SRAM_LEF)
	$(REVC_FLOW_MAKE) do-gds

$(REVC_FLOW_DIR)/final.gds: $(REVC_RESULTS)/6_final.gds flow/gds_pins.py
	$(FLOW_PYTHON) flow/gds_pins.py $< $@ cfb

$(REVC_FLOW_DIR)/final.def: $(REVC_RESULTS)/6_final.def
	cp $< $@

$(REVC_FLOW_DIR)/final.v: $(REVC_RESULTS)/6_final.v
	cp $< $@

$(REVC_FLOW_DIR)/final.odb: $(REVC_RESULTS)/6_final.odb
	cp $< $@

$(eval $(call signoff_timing,$(REVC_FLOW_DIR)))

revc-timing: $(REVC_FLOW_DIR)/timing/summary.txt
	@cat $<

revc-final: $(REVC_FLOW_DIR)/final.gds $(REVC_FLOW_DIR)/final.def $(REVC_FLOW_DIR)/final.v $(REVC_FLOW_DIR)/final.odb revc-timing

$(REVC_FLOW_DIR)/final.png: $(REVC_FLOW_DIR)/final.def $(FLOW_SRAM_LEF) flow/picture.tcl
	DEF=$< PNG=$@ SRAM_LEF=$(FLOW_SRAM_LEF) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 4 flow/picture.tcl

# The run record keeps a copy at the size and palette of the base's picture.
$(REVC_FLOW_DIR)/revc_routed.png: $(REVC_FLOW_DIR)/final.png
	convert $< -strip -resize 900x613 -colors 256 PNG8:$@

revc-picture: $(REVC_FLOW_DIR)/revc_routed.png

# RESYNTHESIS OF THE PATCHED RTL
# Sign-off's equivalence check compares the revision C layout with this netlist.
REVC_SYNTH_DIR = $(REVC_DIR)/synth

$(REVC_SYNTH_DIR)/inputs.sha: $(REVC_DIR)/sources.done $(SRAM_LIB) $(SRAM_LEF) FORCE
	$(call stamp,$@,$(REVC_RTL) $(SDC) $(SYNTH_SCRIPT) $(TOOLS_DIR)/tools.mk $(CELL_LIB),lanes=$(LANES) $$($(SYNTH) --version))

$(REVC_SYNTH_DIR)/cfb.v: private RTL = $(REVC_RTL)
$(REVC_SYNTH_DIR)/cfb.v: $(REVC_SYNTH_DIR)/inputs.sha
	rm -rf $(@D)/stages $@
	$(call synth_run,$(LANES),$(@D))

revc-synth: $(REVC_SYNTH_DIR)/cfb.v

# EQUIVALENCE OF THE FINAL NETLIST
$(BUILD)/equiv/revc/inputs.sha: $(REVC_FLOW_DIR)/final.v $(REVC_SYNTH_DIR)/cfb.v FORCE
	$(call stamp,$@,$(REVC_FLOW_DIR)/final.v $(REVC_SYNTH_DIR)/cfb.v $(REVC_RTL) $(EQUIV_SCRIPT) $(TOOLS_DIR)/tools.mk,lanes=$(LANES) $$($(EQUIV) --version))

$(BUILD)/equiv/revc/passed: private RTL = $(REVC_RTL)
$(BUILD)/equiv/revc/passed: $(BUILD)/equiv/revc/inputs.sha
	rm -f $@
	$(call equiv_run,$(@D),$(REVC_FLOW_DIR)/final.v,$(REVC_SYNTH_DIR)/stages,$(LANES),1)
	touch $@

equiv-revc: $(BUILD)/equiv/revc/passed

# SCAN AND RESET CHECKS OF THE FINAL NETLIST
scan_sim_revc: $(REVC_FLOW_DIR)/final.v
	$(MAKE) scan_sim SCAN_NETLIST=$< CHECKS_DIR=$(BUILD)/checks/revc

xcheck_revc: $(REVC_DIR)/sources.done $(REVC_FLOW_DIR)/final.v
	$(MAKE) xcheck-rtl XCHECK_RTL="$(REVC_RTL)" CHECKS_DIR=$(BUILD)/checks/revc
	$(MAKE) xcheck-netlist XCHECK_NETLIST=$(REVC_FLOW_DIR)/final.v CHECKS_DIR=$(BUILD)/checks/revc

# LAYER XOR
# Every layer through li1 must equal the base's. The bad copy moves one standard cell
# of revision C by a site and must fail.
REVC_XOR_WORK = $(BUILD)/xor-work/revc

revc-layer-xor: $(XOR_BASE) $(REVC_FLOW_DIR)/final.gds
	@mkdir -p $(REVC_XOR_WORK)
	$(call xor_run,$(XOR_BASE),$(REVC_FLOW_DIR)/final.gds,$(REVC_XOR_WORK)/layer_xor.rpt)

$(REVC_XOR_WORK)/revc_moved_cell.gds: $(REVC_FLOW_DIR)/final.gds scripts/layer_xor.py
	@mkdir -p $(@D)
	$(XOR_PYTHON) scripts/layer_xor.py variant moved_cell $< $@ $(XOR_TOP)

revc-layer-xor-bad: $(REVC_XOR_WORK)/revc_moved_cell.gds
	status=0; \
	$(call xor_run,$(XOR_BASE),$<,$(REVC_XOR_WORK)/moved_cell.rpt) > $(REVC_XOR_WORK)/moved_cell.log 2>&1 || status=$$?; \
	tail -n 1 $(REVC_XOR_WORK)/moved_cell.log; \
	[ $$status -eq 1 ] && grep -q '^FAIL through li1: .*li1\.drawing' $(REVC_XOR_WORK)/moved_cell.rpt \
		|| { echo "revision C's moved-cell copy: no li1 difference found (exit $$status)"; exit 1; }
	@echo "revision C's bad copy failed the layer XOR"

# HAND-OFF VIEWS
# Revision C has the base's constraints, so its views are written beside the base's.
$(eval $(call handoff_revision,revc,$(REVC_FLOW_DIR)))

handoff: handoff-revc

# NEW PATHS
# Setup and hold of each path that the change adds, in func mode at each corner.
REVC_PATHS = $(REVC_FLOW_DIR)/paths

$(REVC_PATHS)/summary.txt: $(foreach corner,$(TIMING_CORNERS),$(REVC_FLOW_DIR)/timing/$(corner).spef) flow/revc_paths.tcl \
		flow/corner_session.tcl $(REVC_FLOW_DIR)/reports/eco_cells.rpt $(FLOW_SDC) $(FLOW_SRAM_LIB)
	for corner in $(TIMING_CORNERS); do \
		CORNER=$$corner DB=$(REVC_FLOW_DIR)/final.odb SPEF=$(REVC_FLOW_DIR)/timing/$$corner.spef SDC=$(FLOW_SDC) \
		SRAM_LIB=$(FLOW_SRAM_LIB) REPORT_DIR=$(REVC_PATHS) ECO_REPORT=$(REVC_FLOW_DIR)/reports/eco_cells.rpt \
			$(OPENROAD_EXE) -exit -no_splash -threads 4 flow/revc_paths.tcl > $(REVC_PATHS)-$$corner.log 2>&1 \
			|| { tail -n 5 $(REVC_PATHS)-$$corner.log; exit 1; }; \
	done
	cat $(foreach corner,$(TIMING_CORNERS),$(REVC_PATHS)/$(corner).txt) > $@

revc-paths: $(REVC_PATHS)/summary.txt
	@cat $<
