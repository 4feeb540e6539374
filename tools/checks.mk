# OWN CHECKS: SIMULATION
# Poppy compiles and runs in one call, in four states, and exits 1 on $error or
# a failed assertion.

# $(call sim_rtl_run,FILE_LIST,TOP,PLUSARGS,LOG)
sim_rtl_run = $(SIM_TOOL) sim -f $(1) --top $(2) --seed 1 --threads $(NUM_CORES) $(3) > $(4) 2>&1

# A netlist runs from X with the kit's cell models and without specify blocks.
# $(call sim_gates_run,FILE_LIST,TOP,PLUSARGS,LOG)
sim_gates_run = $(SIM_TOOL) sim -nospecify -f $(1) --top $(2) --seed 1 --threads $(NUM_CORES) $(3) > $(4) 2>&1

# Workload runs of a routed netlist for the glitch measurement, both on a
# 1 ps grid. The kit's cell models set 10 ps, which would carry into the bench
# and stretch its clock to 1.12 ns. The timed run takes the SDF's typical
# values, times the behavioural macros at their pins from the SDF, and lists
# timing check violations in a file instead of setting flops to X.
# $(call sim_zero_delay_run,FILE_LIST,TOP,PLUSARGS,LOG)
sim_zero_delay_run = $(SIM_TOOL) sim -nospecify --timescale-override 1ns/1ps -f $(1) --top $(2) --seed 1 \
  --threads $(NUM_CORES) $(3) > $(4) 2>&1
# $(call sim_timed_run,FILE_LIST,TOP,SDF_SCOPE,SDF,MACROS,CHECK_REPORT,PLUSARGS,LOG)
sim_timed_run = $(SIM_TOOL) sim --timescale-override 1ns/1ps -sdf_mtm typ -sdf typ:$(3)=$(4) -sdf_macro $(5) \
  +no_notifier -tchk_report $(6) -f $(1) --top $(2) --seed 1 --threads $(NUM_CORES) $(7) > $(8) 2>&1
