# RELEASE 3.0: COMMAND WINDOW MEMORY
# Release 2.0's settings, with the macro placement of the command window
# floorplan. The netlist is read from the release's own build folder.
include $(dir $(lastword $(MAKEFILE_LIST)))../flow/config_1ghz.mk

# FLOORPLAN
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/window/floorplan.tcl

# REPAIR
# The repairs after the tree and at global route aim at 30 ps of setup. At
# 0 ps the hold buffers of the tree step left the writes of the moved session
# macros and tx_ready into the framer with 15 ps once routed. The floorplan's
# own repair keeps release 2.0's 0 ps, because it sizes cells before any
# placement.
ifneq ($(filter do-4_% do-5_%,$(MAKECMDGOALS)),)
export SETUP_SLACK_MARGIN = 30
endif
