# REVISION B LAYOUT
# The ECO runs on the signed-off base database and leaves it as it is. Its result is
# finished and streamed by the flow as a variant of its own, then timed as the base is.
REVB_FLOW_DIR := build/revb/flow
REVB_RESULTS := $(REVB_FLOW_DIR)/results/sky130hd/cfb/revb
REVB_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk CFB_LANES=$(FLOW_LANES) FLOW_VARIANT=revb \
	WORK_HOME=$(abspath $(REVB_FLOW_DIR)) FLOW_BUILD=$(abspath $(FLOW_DIR)) \
	SYNTH_NETLIST_FILES=$(abspath $(FLOW_NETLIST)) SDC_FILE=$(abspath $(FLOW_SDC)) OPENROAD_EXE=$(OPENROAD_EXE)

.PHONY: eco revb-final revb-timing revb-synth equiv-revb equiv-final

$(REVB_RESULTS)/6_1_fill.odb: $(FLOW_DIR)/final.odb flow/eco_revb.tcl
	mkdir -p $(@D) $(REVB_FLOW_DIR)/reports
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc $(@D)/
	BASE_DB=$< OUT_DB=$@.new ECO_REPORT=$(REVB_FLOW_DIR)/reports/eco_cells.rpt ECO_DRC=$(REVB_FLOW_DIR)/reports/eco_drc.rpt \
	MIN_ROUTING_LAYER=met1 MAX_ROUTING_LAYER=met4 MIN_CLK_ROUTING_LAYER=met3 \
		$(OPENROAD_EXE) -exit -no_splash -threads 4 flow/eco_revb.tcl > $(REVB_FLOW_DIR)/eco.log 2>&1 \
		|| { grep -v '^read \|generated-by' $(REVB_FLOW_DIR)/eco.log | tail -n 20; exit 1; }
	mv $@.new $@
	cat $(REVB_FLOW_DIR)/reports/eco_cells.rpt

eco: $(REVB_RESULTS)/6_1_fill.odb

$(REVB_RESULTS)/6_final.odb: $(REVB_RESULTS)/6_1_fill.odb
	$(REVB_FLOW_MAKE) do-6_final.sdc do-6_report

$(REVB_RESULTS)/6_final.def $(REVB_RESULTS)/6_final.v: $(REVB_RESULTS)/6_final.odb

$(REVB_RESULTS)/6_final.gds: $(REVB_RESULTS)/6_final.odb $(FLOW_SRAM_LEF)
	$(REVB_FLOW_MAKE) do-gds

$(REVB_FLOW_DIR)/final.gds: $(REVB_RESULTS)/6_final.gds flow/gds_pins.py
	$(FLOW_PYTHON) flow/gds_pins.py $< $@ cfb

$(REVB_FLOW_DIR)/final.def: $(REVB_RESULTS)/6_final.def
	cp $< $@

$(REVB_FLOW_DIR)/final.v: $(REVB_RESULTS)/6_final.v
	cp $< $@

$(REVB_FLOW_DIR)/final.odb: $(REVB_RESULTS)/6_final.odb
	cp $< $@

$(eval $(call signoff_timing,$(REVB_FLOW_DIR)))

revb-timing: $(REVB_FLOW_DIR)/timing/summary.txt
	@cat $<

revb-final: $(REVB_FLOW_DIR)/final.gds $(REVB_FLOW_DIR)/final.def $(REVB_FLOW_DIR)/final.v $(REVB_FLOW_DIR)/final.odb revb-timing

# RESYNTHESIS OF THE PATCHED RTL
# Sign-off's equivalence check compares the revision B layout with this netlist.
REVB_SYNTH_DIR = $(REVB_DIR)/synth

$(REVB_SYNTH_DIR)/inputs.sha: $(REVB_DIR)/sources.done $(SRAM_LIB) $(SRAM_LEF) FORCE
	$(call stamp,$@,$(REVB_RTL) $(SDC) $(SYNTH_SCRIPT) $(TOOLS_DIR)/tools.mk $(CELL_LIB),lanes=$(LANES) $$($(SYNTH) --version))

$(REVB_SYNTH_DIR)/cfb.v: private RTL = $(REVB_RTL)
$(REVB_SYNTH_DIR)/cfb.v: $(REVB_SYNTH_DIR)/inputs.sha
	rm -rf $(@D)/stages $@
	$(call synth_run,$(LANES),$(@D))

revb-synth: $(REVB_SYNTH_DIR)/cfb.v

# EQUIVALENCE OF THE FINAL NETLISTS
# The base layout against the frozen RTL, and revision B against the patched RTL, both
# with scan held off.
equiv-final: $(FLOW_DIR)/final.v
	$(MAKE) equiv EQUIV_NAME=final EQUIV_NETLIST=$< SCAN=1

$(BUILD)/equiv/revb/inputs.sha: $(REVB_FLOW_DIR)/final.v $(REVB_SYNTH_DIR)/cfb.v FORCE
	$(call stamp,$@,$(REVB_FLOW_DIR)/final.v $(REVB_SYNTH_DIR)/cfb.v $(REVB_RTL) $(EQUIV_SCRIPT) $(TOOLS_DIR)/tools.mk,lanes=$(LANES) $$($(EQUIV) --version))

$(BUILD)/equiv/revb/passed: private RTL = $(REVB_RTL)
$(BUILD)/equiv/revb/passed: $(BUILD)/equiv/revb/inputs.sha
	rm -f $@
	$(call equiv_run,$(@D),$(REVB_FLOW_DIR)/final.v,$(REVB_SYNTH_DIR)/stages,$(LANES),1)
	touch $@

equiv-revb: $(BUILD)/equiv/revb/passed
