# SYNTHESIS
SYNTH_TOOL = gatesyn
# $(call synth_run,OUT_DIR,SDC,SOURCES)
synth_run = $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3)

# PLACE AND ROUTE
# The layout tool takes OpenROAD's commands and runs the flow's stage scripts.
LAYOUT_TOOL = /usr/local/bin/laypnr
# $(call layout_run,SCRIPT)
layout_run = $(LAYOUT_TOOL) -exit $(1)

# SIMULATION
SIM_TOOL = poppy

# EQUIVALENCE
# $(call equiv_run,PLACED_DB,WORK_DIR,SOURCES)
equiv_run = SYNTH_STAGES=$(BUILD)/synth/stages tools/equiv.sh $(1) $(2) $(3)
