# SCHEDULE PROOF
# The merged memory schedule, proved with SymbiYosys on the derivative's RTL. Every task of
# merged-proof must end on PASS. merged-proof-bad runs the queue task with a five-word write
# queue, which must end on FAIL at the queue's own assertion.
MERGED_PROOF_DIR = $(MERGED_DIR)/proof
MERGED_PROOF_BAD_DIR = $(MERGED_DIR)/proof-bad
MERGED_PROOF_UNITS = cfb_probe_rx cfb_bin_seq cfb_mem_sched cfb_lane cfb_lane_mem cfb_sram_dual cfb_twiddle cfb_cmul cfb_clock_gate
MERGED_PROOF_FILES = merged/proof/cfb_sched.sby merged/proof/cfb_sched_proof.sv merged/proof/proof_cells.v
MERGED_PROOF_TASKS = frame queue staging collision order
# The five-word copy may first break the unit's own bound or the harness's count of the same
# queue, whichever the engine reaches first.
MERGED_PROOF_FAIL = failed assertion cfb_sched_proof.\\g_lane\[[0-2]\].\(u_lane.u_memory.queue_in_range\|queue_depth\)

.PHONY: merged-proof merged-proof-bad

# The Yosys frontend does not take the implication operator, so each RTL assertion is read
# as the equivalent !antecedent || consequent, and any line left with one stops the proof.
define merged_proof_sources
	rm -rf $(1)
	mkdir -p $(1)/src
	cp $(MERGED_PROOF_FILES) $(1)/src/
	for unit in $(MERGED_PROOF_UNITS); do \
		sed 's/(@(posedge clk) \(.*\) |-> \(.*\))$$/(@(posedge clk) !(\1) || (\2))/' \
			$(MERGED_RTL_DIR)/$$unit.v > $(1)/src/$$unit.v || exit 1; \
	done
	! grep -n -- '|->' $(1)/src/*.v
endef

merged-proof: $(MERGED_DIR)/sources.done
	$(call merged_proof_sources,$(MERGED_PROOF_DIR))
	cd $(MERGED_PROOF_DIR)/src && sby -f -j 4 --prefix ../cfb_sched cfb_sched.sby $(MERGED_PROOF_TASKS) \
		> ../sby.log 2>&1 || { grep 'DONE\|failed assertion' ../sby.log; exit 1; }
	grep 'summary: Elapsed clock\|DONE' $(MERGED_PROOF_DIR)/sby.log
	for task in $(MERGED_PROOF_TASKS); do \
		grep -qx 'PASS.*' $(MERGED_PROOF_DIR)/cfb_sched_$$task/status || { echo "task $$task did not pass"; exit 1; }; \
	done

merged-proof-bad: $(MERGED_DIR)/sources.done
	$(call merged_proof_sources,$(MERGED_PROOF_BAD_DIR))
	cd $(MERGED_PROOF_BAD_DIR)/src && sby -f -d ../cfb_sched_short_queue cfb_sched.sby short_queue \
		> ../sby.log 2>&1; test $$? -eq 2
	grep -qx 'FAIL.*' $(MERGED_PROOF_BAD_DIR)/cfb_sched_short_queue/status
	grep -m 1 '$(MERGED_PROOF_FAIL)' $(MERGED_PROOF_BAD_DIR)/sby.log
