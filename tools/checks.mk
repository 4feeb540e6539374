# OWN CHECKS: SIMULATION
# Poppy compiles and runs in one call, in four states, and exits 1 on $error or
# a failed assertion.

# $(call sim_rtl_run,FILE_LIST,TOP,LOG)
sim_rtl_run = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 --threads $(NUM_CORES) > $(3) 2>&1

# A netlist runs from X with the kit's cell models and without specify blocks.
# $(call sim_gates_run,FILE_LIST,TOP,PLUSARGS,LOG)
sim_gates_run = $(SIM_TOOL) sim -nospecify -f $(1) --top $(2) --seed 1 --threads $(NUM_CORES) $(3) > $(4) 2>&1
