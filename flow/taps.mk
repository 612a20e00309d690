# TAP CHECK
# The nets that revision B taps must stay in the base layout by name, each driven by a
# cell other than a tie cell, in the placed and the final DEF. The check must fail on a
# copy of the placed DEF in which one of those nets is renamed.
TAP_LIST = flow/taps.txt
TAP_LEFS ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef $(FLOW_SRAM_LEF)
TAP_DEFS ?= $(FLOW_DIR)/cfb_placed.def $(FLOW_DIR)/final.def
TAP_WORK_DIR ?= build/taps-work
# The renamed tap is written without brackets, which the DEF would escape
TAP_RENAMED ?= u_regs.status_select
tap_check_run = python3 scripts/check_taps.py --taps $(TAP_LIST) $(addprefix --lef ,$(TAP_LEFS))

.PHONY: tap_check tap_check_bad

tap_check: $(TAP_DEFS) $(TAP_LEFS)
	$(tap_check_run) $(TAP_DEFS)

tap_check_bad: $(FLOW_DIR)/cfb_placed.def $(TAP_LEFS)
	mkdir -p $(TAP_WORK_DIR)
	sed '/^NETS /,/^END NETS/ s/^\( *- \)$(subst .,\.,$(TAP_RENAMED)) /\1$(TAP_RENAMED)_renamed /' $< > $(TAP_WORK_DIR)/renamed.def
	! cmp -s $< $(TAP_WORK_DIR)/renamed.def
	! $(tap_check_run) $(TAP_WORK_DIR)/renamed.def > $(TAP_WORK_DIR)/renamed.log
	grep -x '  FAIL $(TAP_RENAMED): no such net' $(TAP_WORK_DIR)/renamed.log
