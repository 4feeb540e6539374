# DESIGN
export DESIGN_NAME = choiseul_pds
export DESIGN_NICKNAME = choiseul_pds
export PLATFORM = asap7
PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_DIR
export FLOW_DIR = $(PROJECT_DIR)/flow
export BUILD_DIR ?= $(PROJECT_DIR)/build
export WORK_HOME = $(BUILD_DIR)/pnr

# SYNTHESIS
# The netlist comes from our own synthesis step, so the flow only reads it.
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/choiseul_pds.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ASAP7_USE_VT = LVT RVT
export CORNER = WC
# Layout times scan_en as a free input, so that shift paths get hold repair.
export POST_SYNTH_TCL = $(FLOW_DIR)/scan_enable.tcl

# CORNERS
# Setup and hold are repaired at both corners, and the macros have a typical
# view only, so the same view goes into both lists.
export MACRO_NAMES = fakeram_256x128 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# WIRE VALUES
# Every estimate before routing takes the values fitted to the extraction.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
# Outline frozen at RTL freeze: 54% of that netlist's cells, scan growth and
# macros at 1.3:1. Later RTL changes fill the same core.
export DIE_AREA = 0 0 254.286 196.560
export CORE_AREA = 2.16 2.16 252.126 194.400
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
# Pins are fixed in the floorplan step at the positions of the pin table
# (flow/pins.csv), so the flow's pin placement after the first global
# placement finds none to place. Its layers stay those of the table.
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export TIE_SEPARATION = 5

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY_LB_ADDON = 0.20
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# REPAIR
export TNS_END_PERCENT = 100
export SETUP_SLACK_MARGIN = 0
# Hold is first repaired once the tree is built, at both corners. The 10 ps
# in hand cover the step from estimated to extracted wires.
export HOLD_SLACK_MARGIN = 10

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# CLOCK TREE
# The trunk, the tree builder's arguments and the clock gates' sizes are set
# in cts.tcl. cts_finish.tcl puts the divider and the SRAMs back on the tree,
# pads the control clock and repairs timing once the constraints are read
# again against the built tree. The flow's own repair after the tree is off.
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# The flow drops SDC_FILE before the tree is built.
export CONSTRAINTS_SDC = $(SDC_FILE)
# The trunk and the tree above the leaves are SLVT buffers, to shorten the
# insertion delay. Their layouts are read from the floorplan on, but their
# timing views only from the tree step on (the flow's goals do-4_* and do-5_*),
# because placement's last repair applies no list of barred cells and would
# swap logic to SLVT. The later repairs keep to LVT and RVT by the list on
# make's command line, which the SLVT cells join.
SLVT_BUFFERS = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_%_nldm_220122.lib.gz
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
ifneq ($(filter do-4_% do-5_%,$(MAKECMDGOALS)),)
export SLOW_LIB_FILES += $(subst %,SS,$(SLVT_BUFFERS))
export FAST_LIB_FILES += $(subst %,FF,$(SLVT_BUFFERS))
endif
override DONT_USE_CELLS += *_ASAP7_75t_SL

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_judge.tcl

# DETAILED ROUTE AND FILL
# Filler cells of every threshold go into every gap of the rows once the
# wires are in, each beside cells of its own implant. The platform's list
# also holds decap cells, which placed after routing can break the spacing to
# wires over them.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R \
  FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL
