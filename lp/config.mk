LP_SOURCE := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(LP_SOURCE)))
BASE_SOURCE := $(PROJECT_ROOT)/flow
FAST_SOURCE := $(PROJECT_ROOT)/fast
FLOW_BUILD ?= $(PROJECT_ROOT)/build/lp/flow

export DESIGN_NAME = cfb
export DESIGN_NICKNAME = cfb
export PLATFORM = sky130hd
export NUM_CORES = 4

# DESIGN INPUTS
export CFB_LANES ?= 3
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/lp/synth/cfb.v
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
# The base's outline, macro rows and pins, so that the revision is a drop-in for the base.
export DIE_AREA = 0 0 2679.96 1784.32
export CORE_AREA = 16.10 16.32 2663.86 1768.00
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4
export MIN_CLK_ROUTING_LAYER = met3
export FASTROUTE_TCL = $(BASE_SOURCE)/routing_layers.tcl
export CFB_MACRO_ROWS_TCL = $(BASE_SOURCE)/macro_rows.tcl
export POST_MACRO_PLACE_TCL = $(BASE_SOURCE)/pins.tcl
# Revision B's function is in the netlist, so no net is kept for a later tap.
export CFB_TAPS = /dev/null
export POST_FLOORPLAN_TCL = $(BASE_SOURCE)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(BASE_SOURCE)/macros.tcl
export TAPCELL_TCL = $(BASE_SOURCE)/tapcell.tcl
export PDN_TCL = $(BASE_SOURCE)/pdn.tcl
export POST_PDN_TCL = $(BASE_SOURCE)/pdn_pins.tcl

# PLACEMENT
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 0
export DONT_BUFFER_PORTS = 0
export POST_GLOBAL_PLACE_TCL = $(BASE_SOURCE)/global_place_hook.tcl
export PRE_DETAIL_PLACE_TCL = $(BASE_SOURCE)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(BASE_SOURCE)/detail_place_hook.tcl
export CFB_SPARES_TCL = $(LP_SOURCE)/spares_chains.tcl
# The revision's check accepts the memories' stopped port 1 clocks, and runs the base's otherwise.
export CFB_CHECKS_TCL = $(LP_SOURCE)/checks.tcl
export CFB_BASE_CHECKS_TCL = $(BASE_SOURCE)/checks.tcl
export CFB_PADDING_TCL = $(BASE_SOURCE)/padding.tcl

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
# The first layout of release 1.10 hung two levels of cluster buffers under lane 2's operand
# stage gate, and its flops took the clock 3.603 ns after the pin at ss, over the 3.5 ns cap,
# so the revision takes the two-lane derivative's hook, which clones each lane stage gate for
# every cluster of at most CFB_GATE_LEAF flops, before it runs the base's set-up.
export PRE_CTS_TCL = $(PROJECT_ROOT)/twolane/cts_setup.tcl
export CFB_BASE_CTS_TCL = $(BASE_SOURCE)/cts_setup.tcl
export CFB_GATE_LEAF ?= 20
export POST_CTS_TCL = $(BASE_SOURCE)/cts_repair.tcl
export CFB_PORT_BUFFERS_TCL = $(BASE_SOURCE)/port_buffers.tcl
export CFB_TEST_CONTROLS_TCL = $(BASE_SOURCE)/test_controls.tcl
export HOLD_SLACK_MARGIN = 0.1
export CTS_BUF_LIST = sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
export CTS_TRUNK_STEP = 1200
export CTS_CLUSTER_SIZE = 40
export CTS_CLUSTER_DIAMETER = 120
export CTS_MAX_SKEW = 0.25

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(BASE_SOURCE)/global_route_setup.tcl
export SKIP_ANTENNA_REPAIR = 1
# The speed grade's hook puts the flops of each link end on one reset net, then runs the base's.
export POST_GLOBAL_ROUTE_TCL = $(FAST_SOURCE)/global_route_hook.tcl
export CFB_BASE_GLOBAL_ROUTE_TCL = $(BASE_SOURCE)/antenna_repair.tcl
export CFB_SKEW_BENCH = $(PROJECT_ROOT)/tb/cfb_reset_skew_tb.sv

# DETAILED ROUTE
export PRE_DETAIL_ROUTE_TCL = $(BASE_SOURCE)/padding.tcl

# FILL
export FILL_CELLS = sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 \
	sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3 \
	sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1

# FINISH
export USE_FILL = 0
