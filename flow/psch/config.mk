# ORFS design configuration of psch

export DESIGN_NAME = psch
export DESIGN_NICKNAME = psch
export PLATFORM = asap7

export PSCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PSCH_FLOW = $(PSCH_ROOT)/flow/psch

# sources and constraints
export VERILOG_FILES ?= $(addprefix $(PSCH_ROOT)/,$(shell python3 -c "import json; print(' '.join(json.load(open('$(PSCH_ROOT)/design.json'))['files']))"))
export SYNTH_HDL_FRONTEND = slang
# The flow's SDC is the functional mode's with scan_en left free (see the file).
export SDC_FILE = $(PSCH_ROOT)/constraints/psch_flow.sdc
export PSCH_SDC = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1250

# SRAM macros, typical views only
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# Vt order: the first gives the flops, ties, taps and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis at the slow corner
export CORNER = WC
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA ?= 0

# repair at both corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(PSCH_FLOW)/setup.tcl

# floorplan
export PRE_FLOORPLAN_TCL = $(PSCH_FLOW)/floorplan.tcl
# the outline frozen with the RTL, 52% starting utilization at 1.5 to 1 (die 197.586 x 133.380 um)
export PSCH_CORE_WIDTH = 193.266
export PSCH_CORE_HEIGHT = 129.060
export FOOTPRINT_TCL = $(PSCH_FLOW)/pins.tcl
export PSCH_PINS = $(PSCH_ROOT)/flow/psch.pins
export POST_FLOORPLAN_TCL = $(PSCH_FLOW)/scan_flops.tcl
export MACRO_PLACEMENT_TCL = $(PSCH_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(PSCH_FLOW)/taps.tcl
export PDN_TCL = $(PSCH_FLOW)/pdn.tcl

# placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PLACE_DENSITY ?= 0.60

# Routability-driven placement never reached its congestion target here and left the cells at an
# overflow of 0.19. Global routing shows no overflow without it.
export GPL_ROUTABILITY_DRIVEN ?= 0
export PRE_GLOBAL_PLACE_TCL = $(PSCH_FLOW)/port_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(PSCH_FLOW)/release_registers.tcl
export POST_RESIZE_TCL = $(PSCH_FLOW)/connect.tcl
export POST_DETAIL_PLACE_TCL = $(PSCH_FLOW)/connect.tcl
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(PSCH_FLOW)/dont_use.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PSCH_FLOW)/connect.tcl
# Margins in ps, the libraries' unit. A hold margin of 20 ps made 6,448 endpoints to repair after the
# clock tree of run r3, against 1,434 that miss at zero.
export HOLD_SLACK_MARGIN ?= 10
export SETUP_SLACK_MARGIN ?= 0

# Clock tree, with the SRAM clock pins taken off before it and hung on the register tree after it,
# then timing repair from the SDC read again.
export PRE_CTS_TCL = $(PSCH_FLOW)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PSCH_FLOW)/post_cts.tcl

# routing
# The clock tree's nets above the leaves are routed on M5 to M7, where setup.tcl estimates clock
# wires. The global router leaves nets that reach register clock pins on the signal layers.
export MIN_CLK_ROUTING_LAYER = M5
# The kit's LEF has no antenna rules and the platform no diode, yet the repair after global routing
# ran past 15 minutes on run r3 without a result, so it is skipped.
export SKIP_ANTENNA_REPAIR = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL = $(PSCH_FLOW)/post_route.tcl
