# LAYER XOR
# Revision B may change only mcon and the metals and vias above it. Every layer through
# li1 must equal the base's, and a difference above it is listed for the record.
XOR_BASE ?= $(FLOW_DIR)/final.gds
XOR_REVB ?= build/revb/flow/final.gds
XOR_TOP ?= cfb
XOR_WORK ?= build/xor-work
XOR_REPORT ?= $(XOR_WORK)/layer_xor.rpt
XOR_LAYER_MAP ?= $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp
XOR_PYTHON ?= $(or $(PYTHON_EXE),python3)

# $(call xor_run,BASE,REVB,REPORT) exits 1 on a difference through li1 and 2 when it
# can't compare.
xor_run = $(XOR_PYTHON) scripts/layer_xor.py xor $(1) $(2) $(XOR_TOP) --layer-map $(XOR_LAYER_MAP) --threads 4 --report $(3)

.PHONY: layer_xor layer_xor_bad layer_xor_good

layer_xor: $(XOR_BASE) $(XOR_REVB)
	@mkdir -p $(dir $(XOR_REPORT))
	$(call xor_run,$(XOR_BASE),$(XOR_REVB),$(XOR_REPORT))

# TEST LAYOUTS
# Copies of the base with one change each: a standard cell moved by one site, an li1
# box in the top cell, an li1 box inside a standard cell, a met2 box, or none.
XOR_BAD_CASES = moved_cell li1_shape li1_in_cell
XOR_GOOD_CASES = copy met2_shape

$(XOR_WORK)/revb_%.gds: $(XOR_BASE) scripts/layer_xor.py
	@mkdir -p $(@D)
	$(XOR_PYTHON) scripts/layer_xor.py variant $* $< $@ $(XOR_TOP)

# Each bad copy must end in a difference through li1 (exit 1), never in an error.
layer_xor_bad: $(foreach case,$(XOR_BAD_CASES),$(XOR_WORK)/revb_$(case).gds)
	for case in $(XOR_BAD_CASES); do \
		status=0; \
		$(call xor_run,$(XOR_BASE),$(XOR_WORK)/revb_$$case.gds,$(XOR_WORK)/$$case.rpt) > $(XOR_WORK)/$$case.log 2>&1 || status=$$?; \
		tail -n 1 $(XOR_WORK)/$$case.log; \
		[ $$status -eq 1 ] && grep -q '^FAIL through li1: .*li1\.drawing' $(XOR_WORK)/$$case.rpt \
			|| { echo "$$case: no li1 difference found (exit $$status)"; exit 1; }; \
	done
	@echo "every bad copy failed the layer XOR"

# The copy must pass with nothing listed, and the met2 copy must pass with met2 listed.
layer_xor_good: $(foreach case,$(XOR_GOOD_CASES),$(XOR_WORK)/revb_$(case).gds)
	$(call xor_run,$(XOR_BASE),$(XOR_WORK)/revb_copy.gds,$(XOR_WORK)/copy.rpt) > $(XOR_WORK)/copy.log
	! grep '^changed above li1' $(XOR_WORK)/copy.rpt
	$(call xor_run,$(XOR_BASE),$(XOR_WORK)/revb_met2_shape.gds,$(XOR_WORK)/met2_shape.rpt) > $(XOR_WORK)/met2_shape.log
	grep '^changed above li1: met2\.drawing$$' $(XOR_WORK)/met2_shape.rpt
	@echo "the copy and the met2 copy passed the layer XOR"
