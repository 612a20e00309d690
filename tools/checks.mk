# LINK RESET AND DROPPED-FRAME CHECKS
# $(call link_run,LOG,DESIGN_FILES): the link reset check, with the defines of LINK_DEFINES
link_run = $(check_sim) $(LINK_DEFINES) $(SRAM_MODEL) $(2) $(LINK_BENCH) --top cfb_link_reset_tb > $(1) 2>&1
# $(call drop_run,LOG,DESIGN_FILES): the drive stream after frames dropped by OVERRUN
drop_run = $(check_sim) $(SRAM_MODEL) $(2) $(DROP_BENCH) --top cfb_drop_release_tb > $(1) 2>&1
