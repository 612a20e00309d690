FLOW_SOURCE := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(FLOW_SOURCE)))
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow

export DESIGN_NAME = cfb
export DESIGN_NICKNAME = cfb
export PLATFORM = sky130hd
export NUM_CORES = 4

# DESIGN INPUTS
# The outline and macro rows follow the lane count of the netlist.
export CFB_LANES ?= 3
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/synth/lanes$(CFB_LANES)/cfb.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/cfb.sdc
# Hooks that run after the SDC variable is erased read the constraints from here.
export CFB_SDC_FILE = $(SDC_FILE)
# The spare share is counted against the cells of this netlist.
export CFB_SYNTH_NETLIST = $(SYNTH_NETLIST_FILES)

# MACROS AND CORNERS
SRAM_NAME = sky130_sram_1kbyte_1rw1r_32x256_8
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export ADDITIONAL_LEFS = $(FLOW_BUILD)/macros/$(SRAM_NAME).lef
export ADDITIONAL_LIBS = $(FLOW_BUILD)/macros/$(SRAM_NAME).lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_NAME).gds
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# FLOORPLAN
# 45% utilization at 3:2 from the synthesized cell area, with the core edges chosen so that
# both memory rows sit on the 6.9 um pin grid.
ifeq ($(CFB_LANES),2)
export DIE_AREA = 0 0 2249.40 1501.44
export CORE_AREA = 16.10 16.32 2233.30 1485.12
else
export DIE_AREA = 0 0 2679.96 1784.32
export CORE_AREA = 16.10 16.32 2663.86 1768.00
endif
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export FASTROUTE_TCL = $(FLOW_SOURCE)/routing_layers.tcl
export CFB_MACRO_ROWS_TCL = $(FLOW_SOURCE)/macro_rows.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SOURCE)/pins.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_SOURCE)/taps.tcl
export CFB_TAPS = $(FLOW_SOURCE)/taps.txt
export POST_FLOORPLAN_TCL = $(wildcard $(FLOW_SOURCE)/scan_swap.tcl)
export MACRO_PLACEMENT_TCL = $(FLOW_SOURCE)/macros.tcl
export TAPCELL_TCL = $(FLOW_SOURCE)/tapcell.tcl
export PDN_TCL = $(FLOW_SOURCE)/pdn.tcl
export POST_PDN_TCL = $(FLOW_SOURCE)/pdn_pins.tcl

# PLACEMENT
# The core is 45% full of macros and cells together, so the band alone is sparse and a
# moderate target density keeps each lane's logic compact beside its memories.
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
# Routability mode would inflate the cells from the global-route layer adjustments, so
# congestion is read at a trial global route instead.
export GPL_ROUTABILITY_DRIVEN = 0
# Sign-off wants a buffer at every port that switches.
export DONT_BUFFER_PORTS = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_SOURCE)/global_place_hook.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_SOURCE)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SOURCE)/detail_place_hook.tcl
export CFB_SPARES_TCL = $(wildcard $(FLOW_SOURCE)/spares_chains.tcl)
export CFB_CHECKS_TCL = $(FLOW_SOURCE)/checks.tcl
export CFB_PADDING_TCL = $(FLOW_SOURCE)/padding.tcl

# CLOCK TREE
# Port budgets follow the tree, so timing repair runs in the hook after the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SOURCE)/cts_setup.tcl
export POST_CTS_TCL = $(FLOW_SOURCE)/cts_repair.tcl
export CFB_PORT_BUFFERS_TCL = $(FLOW_SOURCE)/port_buffers.tcl
export CFB_TEST_CONTROLS_TCL = $(FLOW_SOURCE)/test_controls.tcl
# Sign-off holds each corner apart with extracted parasitics, so hold is repaired with
# 0.1 ns in hand at ff to cover the step from placement estimates to extraction.
export HOLD_SLACK_MARGIN = 0.1
export CTS_BUF_LIST = sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
# A clkbuf_16 stage costs about 0.3 to 0.45 ns at ss while a millimetre of met3 adds little, so
# the trunk from the pin is one wire and the tree may use inverters, which are faster a stage.
# The tree builder puts its own root buffer at the pin, which drives the first trunk segment.
export CTS_TRUNK_STEP = 1200
export CTS_CLUSTER_SIZE = 40
export CTS_CLUSTER_DIAMETER = 120
# Port registers must sit within 300 ps of the mean arrival, and routing adds to the tree.
export CTS_MAX_SKEW = 0.25

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SOURCE)/global_route_setup.tcl
# The stock antenna repair runs without a ratio margin, so the hook repairs instead.
export SKIP_ANTENNA_REPAIR = 1
# Repair left the core end of the link reset 0.720 ns wide at ss in the release 1.10 layout
# (host_request 0.5 ns after the other core-end flops), against the skew bench's 0.7 ns
# window, so the speed grade's hook puts the flops of each link end on one reset net before
# it runs the antenna repair.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/fast/global_route_hook.tcl
export CFB_BASE_GLOBAL_ROUTE_TCL = $(FLOW_SOURCE)/antenna_repair.tcl
export CFB_SKEW_BENCH = $(PROJECT_ROOT)/tb/cfb_reset_skew_tb.sv

# DETAILED ROUTE
# Antenna repair after the route places diodes, so the tie cells keep their padding there too.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SOURCE)/padding.tcl

# FILL
# Decap goes into the gaps first and filler cells close the rest. Both hold metal only on
# the rails, so they are placed after detailed routing without touching the signal wires.
export FILL_CELLS = sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
	sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 \
	sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1

# FINISH
# No metal density fill, since the sign-off decks do not check density.
export USE_FILL = 0
