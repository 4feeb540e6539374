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

# CLOCK TREE
# Options that only the router's tree builder takes, added to the arguments
# that flow/cts.tcl gives it. Without a bound it spends skew on timing. The
# control clock's divider is off the clock while the tree is built, so the
# wait that the builder would add to that tree for hold against clk (CTS-0957)
# is turned off, and flow/cts_finish.tcl pads the tree instead.
export CTS_TOOL_ARGS = -max_skew 40 -no_tree_balance

# ECO
# Options of the router's repair that keep a round on the routed design to the
# endpoints that miss (flow/eco.tcl). Without them the repair sizes every cell
# before detailed routing (RSZ-9969) and pads hold ends that already meet.
export ECO_TOOL_ARGS = -few_cells -hold_missed_only

# FUNCTIONAL ECO
# The functional ECO holds every cell of the release with dont_touch, so its
# repair may size all the new cells (without -few_cells it met setup by 65
# ps where it had met it by 5), and pads only hold ends that miss.
export FUNCTIONAL_ECO_TOOL_ARGS = -hold_missed_only
