# ORFS design configuration of channel_estimator, by stage of the flow

# Setup
export DESIGN_NAME = channel_estimator
export DESIGN_NICKNAME = channel_estimator
export PLATFORM = sky130hd

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow
MACRO_DIR ?= $(PROJECT_DIR)/build/flow/macros
SRAM_MACROS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

DESIGN_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('$(PROJECT_DIR)/design.json'))['files']))")
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(DESIGN_FILES))
export SDC_FILE = $(PROJECT_DIR)/constraints/channel_estimator.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

# The SRAM views are run-time copies: the LEF pins carry an antenna gate area and the
# Liberty drops the 0.04 ns slew limit that the SDC replaces.
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(MACRO_DIR)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(MACRO_DIR)/$(macro).lib)
export ADDITIONAL_GDS = $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)

export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

export OR_SEED = 1

# Synthesis
export SYNTH_HDL_FRONTEND = slang
LANES ?= 10
export VERILOG_TOP_PARAMS = LANES $(LANES)
export SYNTH_HIERARCHICAL ?= 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/canonicalize.tcl

# State machines keep their encoding, so that their registers keep the RTL's names for the
# same comparison.
export SYNTH_ARGS ?= -noabc -nofsm
export ABC_AREA ?= 0

# The SDC sets its period through a variable, so the mapping target is given here. It is the
# functional period scaled from ss to the typical Liberty that synthesis maps against.
export ABC_CLOCK_PERIOD_IN_PS = 6800

# Only flops with a scan twin are mapped, so that the scan swap covers every register.
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1 sky130_fd_sc_hd__dfxbp_1 \
  sky130_fd_sc_hd__dfxbp_2 sky130_fd_sc_hd__dfrtp_1 sky130_fd_sc_hd__dfrtp_2 sky130_fd_sc_hd__dfrtp_4 \
  sky130_fd_sc_hd__dfstp_1 sky130_fd_sc_hd__dfstp_2 sky130_fd_sc_hd__dfstp_4 sky130_fd_sc_hd__dfrbp_1 \
  sky130_fd_sc_hd__dfrbp_2 sky130_fd_sc_hd__dfsbp_1 sky130_fd_sc_hd__dfsbp_2 sky130_fd_sc_hd__dfbbp_1 \
  sky130_fd_sc_hd__dfbbn_1 sky130_fd_sc_hd__dfbbn_2 sky130_fd_sc_hd__dfrtn_1

# Floorplan
export DIE_AREA = 0 0 1645.42 2487.76
export CORE_AREA = 10.12 8.16 1635.3 2477.92
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/kept_nets.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 4 4
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export TIE_SEPARATION = 0

# Placement
# The placer's own congestion loop only raised its estimate (31% to 36% of tiles over
# capacity) and cost minutes, so it is off and global routing judges congestion instead.
export PLACE_DENSITY ?= 0.50
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/placement_rules.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/placement_rules.tcl

# Clock tree
export CTS_BUF_LIST = sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export HOLD_SLACK_MARGIN ?= 0.15

# Every repair_design keeps 20% off the slew and load limits. The diodes of the antenna
# repair and the routed wires came on top of the estimates and broke both by up to 30%.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN ?= 0.05

# Routing
export MIN_ROUTING_LAYER = met1
export MIN_CLK_ROUTING_LAYER = met3
export MAX_ROUTING_LAYER = met4
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antenna.tcl

# Antennas are repaired once, after global routing and with a 30% margin (flow/antenna.tcl).
# The stock repair there runs first without the margin, and the one after detailed routing
# costs another detailed route and stops the stage if a diode can't be legalized.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Detailed routing stops after 30 passes. Markers still left then are judged by hand and by
# sign-off, instead of running on through the stock 64.
export DETAILED_ROUTE_END_ITERATION = 30

# Finishing
export USE_FILL = 1

# The stock metrics took over two minutes a stage at this size. The hooks after the tree
# and after global routing print slack and area instead.
export SKIP_REPORT_METRICS ?= 1
