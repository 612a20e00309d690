# HAND-OFF VIEWS
# Each revision is handed off from its own routed database into a folder of its own:
# the base from the flow's folder and revision B from its metal-only change.
HANDOFF_DIR := build/handoff
HANDOFF_BASE_FLOW ?= $(FLOW_DIR)
HANDOFF_REVB_FLOW ?= build/revb/flow
HANDOFF_REVISIONS = base revb
HANDOFF_FLOW_base = $(HANDOFF_BASE_FLOW)
HANDOFF_FLOW_revb = $(HANDOFF_REVB_FLOW)

HANDOFF_CORNERS = slow typical fast
HANDOFF_KIT_slow = ss_100C_1v60
HANDOFF_KIT_typical = tt_025C_1v80
HANDOFF_KIT_fast = ff_n40C_1v95
HANDOFF_MODES = func shift capture
HANDOFF_RUN = $(OPENROAD_EXE) -exit -no_splash -threads 4

# The project's SDC picks the reference pin of the port budgets anew at each corner, so a
# written SDC times exactly like it only at the corner it was written at. It is written
# at the slow corner and must match there. The other corners are reported.
HANDOFF_SDC_CORNER = slow
HANDOFF_SDC_TOLERANCE = 0.002

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS)) handoff_sdc_bad

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# VIEWS SDC
# The Liberty views are written without driving cells on the ports, or the model carries
# the slow port driver into every arc and hides hold at the top.
$(HANDOFF_DIR)/work/views.sdc: $(FLOW_SDC)
	mkdir -p $(@D)
	sed '/^ *set_driving_cell/d' $< > $@

# STAND-ALONE SDC CHECK
# SDC commands only, with numbers and the design's own names, no Tcl of its own and
# nothing that points into this machine. Braced names may hold '$' and '[', as
# synthesis names registers that way.
HANDOFF_SDC_COMMANDS = current_design|create_clock|create_generated_clock|set_clock_uncertainty|set_clock_latency|set_clock_transition|set_clock_groups|set_propagated_clock|set_input_delay|set_output_delay|set_load|set_driving_cell|set_input_transition|set_case_analysis|set_timing_derate|set_max_delay|set_min_delay|set_false_path|set_multicycle_path|set_max_transition|set_max_capacitance|set_max_fanout|set_disable_timing|set_units
HANDOFF_SDC_QUERIES = get_ports|get_pins|get_cells|get_nets|get_clocks|get_lib_cells|all_inputs|all_outputs|all_clocks|all_registers|current_design|list
HANDOFF_SDC_MACHINE = (^|[[:space:]{"])~?/[[:alnum:]_.]|env\(|PDK_ROOT|FLOW_HOME|::

sdc_standalone_check = ! grep -nvE '^(\#|[[:space:]]+[-[]|$$|($(HANDOFF_SDC_COMMANDS))( |$$))' $(1) \
	&& ! sed 's/{[^}]*}//g' $(1) | grep -noE '\[[[:alpha:]_:]+' | grep -vE ':\[($(HANDOFF_SDC_QUERIES))$$' \
	&& ! grep -nE '$(HANDOFF_SDC_MACHINE)' $(1) \
	&& ! sed 's/{[^}]*}//g' $(1) | grep -n '\$$'

# Each kind of fault added to a written SDC must be caught, and so must the project's
# SDC. A copy without propagated clocks reads well but must fail the slack comparison.
HANDOFF_SDC_SAMPLE ?= $(HANDOFF_DIR)/base/work/func-$(HANDOFF_SDC_CORNER).sdc
HANDOFF_SDC_BAD = $(HANDOFF_DIR)/work/bad
HANDOFF_SDC_FAULTS = project source query path variable

handoff_sdc_bad: $(HANDOFF_SDC_SAMPLE) $(HANDOFF_DIR)/base/work/func-$(HANDOFF_SDC_CORNER).reference
	rm -rf $(HANDOFF_SDC_BAD)
	mkdir -p $(HANDOFF_SDC_BAD)
	cp $(FLOW_SDC) $(HANDOFF_SDC_BAD)/project.sdc
	{ cat $<; echo 'source port_budgets.tcl'; } > $(HANDOFF_SDC_BAD)/source.sdc
	{ cat $<; echo 'set_load 0.02 [get_ports [lindex [all_outputs] 0]]'; } > $(HANDOFF_SDC_BAD)/query.sdc
	{ cat $<; echo 'set_driving_cell -library $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {probe_gap}]'; } > $(HANDOFF_SDC_BAD)/path.sdc
	{ cat $<; echo 'set_load $$output_load [get_ports {drive_gap}]'; } > $(HANDOFF_SDC_BAD)/variable.sdc
	for fault in $(HANDOFF_SDC_FAULTS); do \
		echo "$$fault:"; \
		if $(call sdc_standalone_check,$(HANDOFF_SDC_BAD)/$$fault.sdc); then echo "$$fault passed the stand-alone check"; exit 1; fi; \
	done
	$(call sdc_standalone_check,$<)
	sed '/^set_propagated_clock/d' $< > $(HANDOFF_SDC_BAD)/ideal_clocks.sdc
	$(call sdc_standalone_check,$(HANDOFF_SDC_BAD)/ideal_clocks.sdc)
	! CORNER=$(HANDOFF_SDC_CORNER) MODE=func DB=$(HANDOFF_BASE_FLOW)/final.odb SPEF=$(HANDOFF_BASE_FLOW)/timing/$(HANDOFF_SDC_CORNER).spef \
	SDC=$(HANDOFF_SDC_BAD)/ideal_clocks.sdc SRAM_LIB=$(FLOW_SRAM_LIB) REFERENCE=$(word 2,$^) \
	REPORT=$(HANDOFF_SDC_BAD)/ideal_clocks.check STRICT=1 TOLERANCE=$(HANDOFF_SDC_TOLERANCE) \
		$(HANDOFF_RUN) flow/handoff_sdc_check.tcl > $(HANDOFF_SDC_BAD)/ideal_clocks.log 2>&1
	cat $(HANDOFF_SDC_BAD)/ideal_clocks.check
	@echo "the stand-alone and slack checks caught every fault"

# $(call handoff_corner,REVISION,FLOW_FOLDER,FLOW_CORNER)
define handoff_corner
$(HANDOFF_DIR)/$(1)/cfb_$(HANDOFF_KIT_$(3)).lib: $(2)/final.odb $(2)/timing/$(3).spef $(HANDOFF_DIR)/work/views.sdc flow/handoff.tcl flow/corner_session.tcl $(FLOW_SRAM_LIB)
	mkdir -p $(HANDOFF_DIR)/$(1)/work
	CORNER=$(3) DB=$(2)/final.odb SPEF=$(2)/timing/$(3).spef SDC=$(HANDOFF_DIR)/work/views.sdc \
	SRAM_LIB=$(FLOW_SRAM_LIB) LIB=$$@ LIBRARY_NAME=cfb_$(HANDOFF_KIT_$(3)) \
		$(HANDOFF_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/$(1)/work/$(3).log 2>&1

$(HANDOFF_DIR)/$(1)/cfb_$(HANDOFF_KIT_$(3)).spef: $(2)/timing/$(3).spef
	mkdir -p $$(@D)
	cp $$< $$@
endef

# $(call handoff_sdc_corner,REVISION,FLOW_FOLDER,MODE,FLOW_CORNER)
# The project's SDC is read in a run of one mode and corner, as for sign-off timing, and
# written out resolved. A fresh run then times the file written at the SDC corner
# against the project's figures.
define handoff_sdc_corner
$(HANDOFF_DIR)/$(1)/work/$(3)-$(4).sdc: $(2)/final.odb $(2)/timing/$(4).spef $(FLOW_SDC) flow/handoff_sdc.tcl flow/corner_session.tcl $(FLOW_SRAM_LIB)
	mkdir -p $$(@D)
	CORNER=$(4) MODE=$(3) DB=$(2)/final.odb SPEF=$(2)/timing/$(4).spef SDC=$(FLOW_SDC) SRAM_LIB=$(FLOW_SRAM_LIB) \
	OUT=$$@ REFERENCE=$(HANDOFF_DIR)/$(1)/work/$(3)-$(4).reference \
		$(HANDOFF_RUN) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/$(1)/work/$(3)-$(4).log 2>&1

$(HANDOFF_DIR)/$(1)/work/$(3)-$(4).reference: $(HANDOFF_DIR)/$(1)/work/$(3)-$(4).sdc

$(HANDOFF_DIR)/$(1)/work/$(3)-$(4).check: $(HANDOFF_DIR)/$(1)/work/$(3)-$(HANDOFF_SDC_CORNER).sdc $(HANDOFF_DIR)/$(1)/work/$(3)-$(4).reference flow/handoff_sdc_check.tcl
	CORNER=$(4) MODE=$(3) DB=$(2)/final.odb SPEF=$(2)/timing/$(4).spef SDC=$$< SRAM_LIB=$(FLOW_SRAM_LIB) \
	REFERENCE=$(HANDOFF_DIR)/$(1)/work/$(3)-$(4).reference REPORT=$$@.new \
	STRICT=$(if $(filter $(4),$(HANDOFF_SDC_CORNER)),1,0) TOLERANCE=$(HANDOFF_SDC_TOLERANCE) \
		$(HANDOFF_RUN) flow/handoff_sdc_check.tcl > $(HANDOFF_DIR)/$(1)/work/$(3)-$(4)-check.log 2>&1 \
		|| { tail -n 3 $(HANDOFF_DIR)/$(1)/work/$(3)-$(4)-check.log; exit 1; }
	mv $$@.new $$@
endef

# $(call handoff_mode,REVISION,MODE)
define handoff_mode
$(HANDOFF_DIR)/$(1)/cfb_$(2).sdc: $(HANDOFF_DIR)/$(1)/work/$(2)-$(HANDOFF_SDC_CORNER).sdc $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/work/$(2)-$(corner).check)
	$$(call sdc_standalone_check,$$<)
	{ echo '# cfb in $(2) mode, port budgets resolved at $(HANDOFF_KIT_$(HANDOFF_SDC_CORNER))'; cat $$<; } > $$@
endef

# $(call handoff_revision,REVISION,FLOW_FOLDER)
define handoff_revision
HANDOFF_VIEWS_$(1) = $(addprefix $(HANDOFF_DIR)/$(1)/,cfb.gds cfb.lef cfb.v cfb_pg.v \
	$(foreach corner,$(HANDOFF_CORNERS),cfb_$(HANDOFF_KIT_$(corner)).lib cfb_$(HANDOFF_KIT_$(corner)).spef) \
	$(foreach mode,$(HANDOFF_MODES),cfb_$(mode).sdc))

$(HANDOFF_DIR)/$(1)/cfb.gds: $(2)/final.gds
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/cfb.lef: $(2)/final.odb $(2)/timing/typical.spef $(HANDOFF_DIR)/work/views.sdc flow/handoff.tcl flow/corner_session.tcl $(FLOW_SRAM_LIB)
	mkdir -p $(HANDOFF_DIR)/$(1)/work
	CORNER=typical DB=$(2)/final.odb SPEF=$(2)/timing/typical.spef SDC=$(HANDOFF_DIR)/work/views.sdc \
	SRAM_LIB=$(FLOW_SRAM_LIB) LIB=$(HANDOFF_DIR)/$(1)/work/abstract.lib LIBRARY_NAME=cfb LEF=$$@ \
		$(HANDOFF_RUN) flow/handoff.tcl > $(HANDOFF_DIR)/$(1)/work/abstract.log 2>&1

# The netlist without supplies, written from the database, must equal the flow's final
# netlist, or the views and the netlist would come from different layouts.
$(HANDOFF_DIR)/$(1)/cfb_pg.v: $(2)/final.odb flow/handoff_netlist.tcl $(FLOW_SRAM_LIB)
	mkdir -p $(HANDOFF_DIR)/$(1)/work
	DB=$(2)/final.odb SRAM_LIB=$(FLOW_SRAM_LIB) NETLIST=$(HANDOFF_DIR)/$(1)/work/cfb.v PG_NETLIST=$$@ \
		$(HANDOFF_RUN) flow/handoff_netlist.tcl > $(HANDOFF_DIR)/$(1)/work/netlist.log 2>&1

$(HANDOFF_DIR)/$(1)/cfb.v: $(2)/final.v $(HANDOFF_DIR)/$(1)/cfb_pg.v
	grep -v '^// generated-by' $$< | cmp - $(HANDOFF_DIR)/$(1)/work/cfb.v
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_corner,$(1),$(2),$(corner))
)
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc_corner,$(1),$(2),$(mode),$(corner))
)$(call handoff_mode,$(1),$(mode))
)
handoff-$(1): $$(HANDOFF_VIEWS_$(1))
	@cat $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/work/$(mode)-$(corner).check))
	@ls -l $$^
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision),$(HANDOFF_FLOW_$(revision)))))
