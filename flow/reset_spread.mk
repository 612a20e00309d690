# RESET SPREAD
# Arrival of the link resets at every flop that the reset-skew bench forces, one session a
# corner on the final database in func mode. A report is written only when each flop of the
# bench's lists was found and timed.
RESET_SPREAD_BENCH ?= tb/cfb_reset_skew_tb.sv
RESET_SPREAD_CORNERS ?= $(TIMING_CORNERS)
RESET_SPREAD_REPORTS = $(foreach corner,$(RESET_SPREAD_CORNERS),$(TIMING_DIR)/reset_spread_$(corner).txt)

.PHONY: reset_spread

$(TIMING_DIR)/reset_spread_%.txt: $(FLOW_DIR)/final.odb $(TIMING_DIR)/%.spef flow/reset_spread.tcl flow/corner_session.tcl \
		$(FLOW_SDC) $(FLOW_SRAM_LIB) $(RESET_SPREAD_BENCH)
	rm -f $@
	@log=$$(CORNER=$* DB=$(FLOW_DIR)/final.odb SPEF=$(TIMING_DIR)/$*.spef SDC=$(FLOW_SDC) SRAM_LIB=$(FLOW_SRAM_LIB) \
		BENCH=$(RESET_SPREAD_BENCH) REPORT=$@ $(OPENROAD_EXE) -exit -no_splash -threads 4 flow/reset_spread.tcl 2>&1) || \
		{ echo "$$log" | grep -v '^read \|generated-by\|INFO' | tail -n 20; rm -f $@; exit 1; }
	test -s $@

reset_spread: $(RESET_SPREAD_REPORTS)
	@for report in $^; do sed -n '/^group/,$$p' $$report; echo; done
	! grep -h 'WIDER than' $^
