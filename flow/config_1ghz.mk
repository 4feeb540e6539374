# RELEASE 2.0: THE 1 GHZ SPEED GRADE
# The settings of release 1.x (flow/config.mk) with the 1 GHz functional
# constraints. The netlist is the synthesis of the patched copy at 1 GHz, read
# from the release's own build folder as in release 1.x.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE := $(PROJECT_DIR)/constraints/func_1ghz.sdc
export CONSTRAINTS_SDC := $(SDC_FILE)
