# RTL BEFORE THE FIXES
# A copy of rtl/ at the commit before the fixes of the dropped-frame release, the readers of
# the link's flops and the link release, for the bad inputs below. Each file is written whole and
# then renamed, so makes that run side by side can share the copy.
PREMEND_COMMIT = 8f067cf
PREMEND_DIR = $(CHECKS_DIR)/premend-$(PREMEND_COMMIT)

.PHONY: premend-sources drop_release drop_release_bad drop_release_twolane drop_release_revb drop_release_revc \
	drop_release_revd drop_release_lp drop_release_merged drop_release_fast drop_release_all \
	link_reset link_reset_bad release18-sources link_refusal_bad link_reset_revb release19-sources \
	link_invent_bad link_invent_bad_revb

premend-sources:
	@mkdir -p $(PREMEND_DIR)/rtl
	for file in $$(git ls-tree --name-only $(PREMEND_COMMIT) rtl/); do \
		git show $(PREMEND_COMMIT):$$file > $(PREMEND_DIR)/$$file.$$$$ && mv $(PREMEND_DIR)/$$file.$$$$ $(PREMEND_DIR)/$$file \
			|| exit 1; \
	done
	test $$(ls $(PREMEND_DIR)/rtl/*.v | wc -l) -eq $$(git ls-tree --name-only $(PREMEND_COMMIT) rtl/ | grep -c '\.v$$')

# A copy of rtl/ at release 1.8, before result_refused was taken off the link reset, for the
# bad input of the refusal case below.
RELEASE18_COMMIT = c54009a
RELEASE18_DIR = $(CHECKS_DIR)/release18-$(RELEASE18_COMMIT)

release18-sources:
	@mkdir -p $(RELEASE18_DIR)/rtl
	for file in $$(git ls-tree --name-only $(RELEASE18_COMMIT) rtl/); do \
		git show $(RELEASE18_COMMIT):$$file > $(RELEASE18_DIR)/$$file.$$$$ && mv $(RELEASE18_DIR)/$$file.$$$$ $(RELEASE18_DIR)/$$file \
			|| exit 1; \
	done
	test $$(ls $(RELEASE18_DIR)/rtl/*.v | wc -l) -eq $$(git ls-tree --name-only $(RELEASE18_COMMIT) rtl/ | grep -c '\.v$$')

# Copies of rtl/ at release 1.9, before the core took a CLEAR from accepted, and of that RTL
# with revision B's patch of the same commit, for the bad inputs of the case of an APB reset
# alone with both toggles of the link at 1.
RELEASE19_COMMIT = f73b646
RELEASE19_DIR = $(CHECKS_DIR)/release19-$(RELEASE19_COMMIT)

release19-sources:
	@mkdir -p $(RELEASE19_DIR)/rtl
	for file in $$(git ls-tree --name-only $(RELEASE19_COMMIT) rtl/); do \
		git show $(RELEASE19_COMMIT):$$file > $(RELEASE19_DIR)/$$file.$$$$ && mv $(RELEASE19_DIR)/$$file.$$$$ $(RELEASE19_DIR)/$$file \
			|| exit 1; \
	done
	test $$(ls $(RELEASE19_DIR)/rtl/*.v | wc -l) -eq $$(git ls-tree --name-only $(RELEASE19_COMMIT) rtl/ | grep -c '\.v$$')
	rm -rf $(RELEASE19_DIR)/revb.$$$$ && mkdir -p $(RELEASE19_DIR)/revb.$$$$ \
		&& cp -r $(RELEASE19_DIR)/rtl $(RELEASE19_DIR)/revb.$$$$/rtl \
		&& git show $(RELEASE19_COMMIT):eco/revb_rtl.patch \
			| patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(RELEASE19_DIR)/revb.$$$$ > /dev/null \
		&& rm -rf $(RELEASE19_DIR)/revb && mv $(RELEASE19_DIR)/revb.$$$$ $(RELEASE19_DIR)/revb

# DROPPED-FRAME RELEASE
# D set over APB, then a burst of lone cavity 0 beats that OVERRUN drops while two frames
# hold the buffers, at D = 2 and D = 63. Every drive beat is compared with the bench's
# model of the slots, so a release whose slot a dropped frame took must send nothing.
DROP_BENCH = tb/cfb_drop_release_tb.sv
DROP_RTL ?= $(RTL)
DROP_LOG ?= $(CHECKS_DIR)/drop_release.log

drop_release:
	@mkdir -p $(dir $(DROP_LOG))
	$(call drop_run,$(DROP_LOG),$(DROP_RTL)) || { tail -n 15 $(DROP_LOG); false; }
	grep '^DROP' $(DROP_LOG) | tail -n 1
	grep '^DROP' $(DROP_LOG) | tail -n 1 | grep -qx 'DROP PASS'

# The RTL before the fix sends the sums of frame W for the release of W + 64.
drop_release_bad: premend-sources
	! $(MAKE) --no-print-directory drop_release DROP_RTL='$(PREMEND_DIR)/rtl/*.v' \
		DROP_LOG=$(PREMEND_DIR)/drop_release.log > $(PREMEND_DIR)/drop_release.make.log 2>&1
	grep -q 'which sends nothing' $(PREMEND_DIR)/drop_release.log
	grep -x 'DROP FAIL' $(PREMEND_DIR)/drop_release.log

# The other configurations, each on its own RTL copy. The two-lane top has LANES = 2, which
# the bench reads from ID.
drop_release_twolane: twolane-sources
	$(MAKE) --no-print-directory drop_release DROP_RTL='$(TWOLANE_RTL)' DROP_LOG=$(CHECKS_DIR)/twolane/drop_release.log

drop_release_revb: revb-sources
	$(MAKE) --no-print-directory drop_release DROP_RTL='$(REVB_RTL)' DROP_LOG=$(CHECKS_DIR)/revb/drop_release.log

drop_release_revc: revc-sources
	$(MAKE) --no-print-directory drop_release DROP_RTL='$(REVC_RTL)' DROP_LOG=$(CHECKS_DIR)/revc/drop_release.log

drop_release_revd: revd-sources
	$(MAKE) --no-print-directory drop_release DROP_RTL='$(REVD_RTL)' DROP_LOG=$(CHECKS_DIR)/revd/drop_release.log

drop_release_lp: lp-sources
	$(MAKE) --no-print-directory drop_release DROP_RTL='$(LP_RTL)' DROP_LOG=$(CHECKS_DIR)/lp/drop_release.log

drop_release_merged: merged-sources
	$(MAKE) --no-print-directory drop_release DROP_RTL='$(MERGED_RTL)' DROP_LOG=$(CHECKS_DIR)/merged/drop_release.log

drop_release_fast: fast-sources
	$(MAKE) --no-print-directory drop_release DROP_RTL='$(FAST_RTL)' DROP_LOG=$(CHECKS_DIR)/fast/drop_release.log

drop_release_all: drop_release drop_release_twolane drop_release_revb drop_release_revc drop_release_revd \
	drop_release_lp drop_release_merged drop_release_fast

# LINK RESET
# Each APB synchronizer that takes part in the rise of apb_presetn resolves one edge late
# in turn. An access that can end first on the register file's release edge R is refused
# with no effect, and one that can end first on R + 1 is served. A core reset that reaches
# busy_held before one of its readers must still end a waiting read with PSLVERR, a core
# reset whose two link ends take it on either side of the edge after a refusal's
# acknowledgement must still end the refused write with PSLVERR, an APB reset at the
# edge where a CLEAR acts must clear all sticky errors or none, one before the falling edge
# in the CLEAR's cycle K must keep them and one after it must clear them, and an APB reset
# alone with both toggles of the link at 1 must keep them, however the core end's link
# reset is skewed around a clk edge. On revision B's RTL (link_reset_revb) that case also
# presets the saturation flags, which must be kept.
LINK_BENCH = tb/cfb_link_reset_tb.sv
LINK_RTL ?= $(RTL)
LINK_LOG ?= $(CHECKS_DIR)/link_reset.log
LINK_DEFINES ?=

link_reset:
	@mkdir -p $(dir $(LINK_LOG))
	$(call link_run,$(LINK_LOG),$(LINK_RTL)) || { tail -n 15 $(LINK_LOG); false; }
	grep '^LINK' $(LINK_LOG) | tail -n 1
	grep '^LINK' $(LINK_LOG) | tail -n 1 | grep -qx 'LINK PASS'

link_reset_revb: revb-sources
	$(MAKE) --no-print-directory link_reset LINK_RTL='$(REVB_RTL)' LINK_DEFINES=+define+LINK_FLAGS \
		LINK_LOG=$(CHECKS_DIR)/revb/link_reset.log

# All three defects must show on the RTL before the fixes: a read cut by rst_n ends with
# OKAY when result_error sees busy a cycle late, an APB reset at a CLEAR's act edge keeps
# the sticky errors on one side of the edge and clears them on the other, and the access
# on R + 1 ends with PSLVERR when the link's APB end leaves reset an edge after the
# register file.
link_reset_bad: premend-sources
	! $(MAKE) --no-print-directory link_reset LINK_RTL='$(PREMEND_DIR)/rtl/*.v' \
		LINK_LOG=$(PREMEND_DIR)/link_reset.log > $(PREMEND_DIR)/link_reset.make.log 2>&1
	grep -q 'with result_error a cycle late: coefficient read ended without PSLVERR' $(PREMEND_DIR)/link_reset.log
	grep -q "APB reset at a CLEAR's act edge" $(PREMEND_DIR)/link_reset.log
	grep -q 'ending on R + 1 with u_apb_link_reset late: ended with PSLVERR' $(PREMEND_DIR)/link_reset.log
	grep -x 'LINK FAIL' $(PREMEND_DIR)/link_reset.log

# At release 1.8 the core end's link reset cleared result_refused, so a core reset that
# reached it before the edge after the acknowledgement, and done_held after that edge,
# ended the refused write with OKAY. The other passes of the case, with rst_n wholly before
# or after the edge, end with PSLVERR there too.
link_refusal_bad: release18-sources
	! $(MAKE) --no-print-directory link_reset LINK_RTL='$(RELEASE18_DIR)/rtl/*.v' \
		LINK_LOG=$(RELEASE18_DIR)/link_reset.log > $(RELEASE18_DIR)/link_reset.make.log 2>&1
	grep -q "refused coefficient write with the core end's link reset before edge E + 1 and the APB end's after it: ended without PSLVERR" \
		$(RELEASE18_DIR)/link_reset.log
	test $$(grep '^LINK ERROR' $(RELEASE18_DIR)/link_reset.log | grep -v 'APB reset alone with' \
		| grep -v "the falling edge in a CLEAR's cycle K" | wc -l) -eq 1
	grep -x 'LINK FAIL' $(RELEASE18_DIR)/link_reset.log

# At release 1.9 the core took a CLEAR at its arrival, from a decode of the request
# synchronizer and acknowledge_toggle, into a flop of the core reset. An APB reset alone that
# reached one of the two before a clk edge and the other after it, with both at 1, invented a
# CLEAR there: the two skewed passes end with the sticky errors (and on revision B's RTL the
# saturation flags) cleared, and the control pass keeps them. That RTL also let a CLEAR act
# when the APB reset came before the falling edge in its cycle K.
link_invent_bad: release19-sources
	! $(MAKE) --no-print-directory link_reset LINK_RTL='$(RELEASE19_DIR)/rtl/*.v' \
		LINK_LOG=$(RELEASE19_DIR)/link_reset.log > $(RELEASE19_DIR)/link_reset.make.log 2>&1
	grep -q 'APB reset alone with acknowledge_toggle before edge E and the other core-end flops after it: sticky errors 00000' \
		$(RELEASE19_DIR)/link_reset.log
	grep -q "APB reset alone with the request synchronizer's second stage before edge E and the other core-end flops after it: sticky errors 00000" \
		$(RELEASE19_DIR)/link_reset.log
	! grep -q 'APB reset alone with every core-end flop at once' $(RELEASE19_DIR)/link_reset.log
	grep -x 'LINK FAIL' $(RELEASE19_DIR)/link_reset.log

link_invent_bad_revb: release19-sources
	! $(MAKE) --no-print-directory link_reset LINK_RTL='$(RELEASE19_DIR)/revb/rtl/*.v' LINK_DEFINES=+define+LINK_FLAGS \
		LINK_LOG=$(RELEASE19_DIR)/revb_link_reset.log > $(RELEASE19_DIR)/revb_link_reset.make.log 2>&1
	grep -q 'APB reset alone with acknowledge_toggle before edge E and the other core-end flops after it: saturation flags 0000' \
		$(RELEASE19_DIR)/revb_link_reset.log
	grep -q "APB reset alone with the request synchronizer's second stage before edge E and the other core-end flops after it: saturation flags 0000" \
		$(RELEASE19_DIR)/revb_link_reset.log
	! grep -q 'APB reset alone with every core-end flop at once' $(RELEASE19_DIR)/revb_link_reset.log
	grep -x 'LINK FAIL' $(RELEASE19_DIR)/revb_link_reset.log
