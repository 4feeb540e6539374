# GLITCH POWER
# Sign-off counts activity without cell delays. This measurement runs the
# routed netlist under the workload bench twice over the same window, without
# delays and with the SDF of its database at the typical corner, counts each
# net's toggles in both dumps and prices both activities at TT. Glitch power
# is the standard cells' difference.
# The database, its netlist and the bench are only read, never made here, so
# that no rule of the ECO's build can run from this target.
GLITCH_DB ?= $(BUILD)/burst/final/$(TOP).odb
GLITCH_NETLIST ?= $(patsubst %.odb,%.v,$(GLITCH_DB))
GLITCH_DIR ?= $(BUILD)/glitch
GLITCH_BENCH ?= $(BUILD)/burst/src/rtl/pds_pkg.sv $(BUILD)/burst/src/tb/pds_model.sv $(BUILD)/burst/src/tb/pds_tb.sv
GLITCH_START ?= 10000
GLITCH_CYCLES ?= 20000
GLITCH_PERIOD_NS ?= 1.111
GLITCH_MACROS := fakeram_256x128,fakeram_256x64
GLITCH_SCOPE := glitch_harness.bench.dut
GLITCH_SIM := $(GLITCH_DIR)/sim
GLITCH_PLUSARGS = +test=workload +period_ns=$(GLITCH_PERIOD_NS) +window_start=$(GLITCH_START) \
  +window_cycles=$(GLITCH_CYCLES) +launch_ps=$$(cat $(GLITCH_DIR)/clock_arrival.txt)

.PHONY: glitch glitch-fails

# $(call glitch_power,LABEL)
glitch_power = DATABASE=$(GLITCH_DB) OUT_DIR=$(GLITCH_DIR) STEP=power ACTIVITY=$(GLITCH_DIR)/activity_$(1).tsv \
  POWER=$(GLITCH_DIR)/power_$(1).json $(call layout_run,checks/glitch.tcl) > $(GLITCH_DIR)/power_$(1).log 2>&1 \
  && grep -q "^GLITCH power of every cell" $(GLITCH_DIR)/power_$(1).log \
  || { grep -m 5 -e FAIL -e ERROR $(GLITCH_DIR)/power_$(1).log; echo "FAIL power of the $(1) activity"; exit 1; }

# A run passes when the harness closed the window, the bench counted no
# error and the simulator reported none.
# $(call glitch_run_passed,LOG)
glitch_run_passed = grep -q "^WINDOW DONE bench errors 0$$" $(1) \
  && ! grep -q -e "^ERROR" -e "HARNESS FAIL" -e "error:" $(1) \
  || { grep -m 5 -e "^ERROR" -e FAIL -e "error:" $(1); echo "FAIL the run in $(1)"; exit 1; }

glitch:
	@for input in $(GLITCH_DB) $(GLITCH_NETLIST) $(GLITCH_BENCH); do \
	  test -f $$input || { echo "FAIL missing $$input"; exit 1; }; done
	rm -rf $(GLITCH_DIR) && mkdir -p $(GLITCH_SIM)

	DATABASE=$(GLITCH_DB) OUT_DIR=$(GLITCH_DIR) STEP=sdf $(call layout_run,checks/glitch.tcl) > $(GLITCH_DIR)/sdf.log 2>&1 \
	  && grep -q "^GLITCH clk arrives" $(GLITCH_DIR)/sdf.log \
	  || { grep -m 5 -e FAIL -e ERROR $(GLITCH_DIR)/sdf.log; echo "FAIL SDF of $(GLITCH_DB)"; exit 1; }
	@grep "^GLITCH" $(GLITCH_DIR)/sdf.log
	python3 checks/glitch_prepare.py --netlist $(GLITCH_NETLIST) --macros tb/models/fakeram.sv \
	  --bench $(GLITCH_BENCH) checks/glitch_harness.sv --out $(GLITCH_SIM)

	start=$$(date +%s%N); \
	  $(call sim_zero_delay_run,$(GLITCH_SIM)/files.f,glitch_harness,$(GLITCH_PLUSARGS) +dump=$(abspath $(GLITCH_DIR))/zero_delay.vcd,$(GLITCH_DIR)/zero_delay.log); \
	  status=$$?; echo $$(( ($$(date +%s%N) - start) / 1000000 )) > $(GLITCH_DIR)/zero_delay.ms; \
	  test $$status -eq 0 || { tail -5 $(GLITCH_DIR)/zero_delay.log; exit 1; }
	@$(call glitch_run_passed,$(GLITCH_DIR)/zero_delay.log)
	start=$$(date +%s%N); \
	  $(call sim_timed_run,$(GLITCH_SIM)/files.f,glitch_harness,$(GLITCH_SCOPE),$(abspath $(GLITCH_DIR))/timing.sdf,$(GLITCH_MACROS),$(abspath $(GLITCH_DIR))/timing_checks.tsv,$(GLITCH_PLUSARGS) +dump=$(abspath $(GLITCH_DIR))/timed.vcd,$(GLITCH_DIR)/timed.log); \
	  status=$$?; echo $$(( ($$(date +%s%N) - start) / 1000000 )) > $(GLITCH_DIR)/timed.ms; \
	  test $$status -eq 0 || { tail -5 $(GLITCH_DIR)/timed.log; exit 1; }
	@$(call glitch_run_passed,$(GLITCH_DIR)/timed.log)

	python3 checks/glitch_count.py --netlist $(GLITCH_NETLIST) --drivers $(GLITCH_DIR)/nets.tsv \
	  --zero-delay $(GLITCH_DIR)/zero_delay.vcd --timed $(GLITCH_DIR)/timed.vcd --scope $(GLITCH_SCOPE) \
	  --start $(GLITCH_START) --cycles $(GLITCH_CYCLES) --out $(GLITCH_DIR)
	@$(call glitch_power,zero_delay)
	@$(call glitch_power,timed)
	python3 checks/glitch_report.py --dir $(GLITCH_DIR) --database $(GLITCH_DB)

# FAILING CASES
# The counting script on dumps of the last glitch run that a case spoils: a
# net renamed, a bus with a range that fits no net, a cycle count that is no
# number, an empty dump, and a window that begins before the dumps do. Each
# must fail and name its fault.
GLITCH_CASES := $(GLITCH_DIR)/fails
GLITCH_EARLY = $(shell expr $(GLITCH_START) - 100)
GLITCH_EARLY_END = $(shell expr $(GLITCH_START) + $(GLITCH_CYCLES) - 100)

# $(call glitch_count_case,ZERO_DELAY_DUMP,START,LOG)
glitch_count_case = python3 checks/glitch_count.py --netlist $(GLITCH_NETLIST) --drivers $(GLITCH_DIR)/nets.tsv \
  --zero-delay $(1) --timed $(GLITCH_DIR)/timed.vcd --scope $(GLITCH_SCOPE) --start $(2) --cycles $(GLITCH_CYCLES) \
  --out $(GLITCH_CASES)/out > $(3) 2>&1

# $(call glitch_sed_case,CASE,LINES)
define glitch_sed_case
	@sed -f tests/cases/$(1).sed $(GLITCH_DIR)/zero_delay.vcd > $(GLITCH_CASES)/$(1).vcd
	@test $$(diff $(GLITCH_DIR)/zero_delay.vcd $(GLITCH_CASES)/$(1).vcd | grep -c '^>') -eq $(2) \
	  || { echo "tests/cases/$(1).sed no longer changes $(2) line(s) of the dump"; exit 1; }
endef

glitch-fails: tests/cases/glitch_net_renamed.sed tests/cases/glitch_bus_range.sed tests/cases/glitch_cycle_unparsed.sed
	@for input in zero_delay.vcd timed.vcd nets.tsv; do \
	  test -f $(GLITCH_DIR)/$$input || { echo "FAIL no $(GLITCH_DIR)/$$input: run make glitch first"; exit 1; }; done
	@rm -rf $(GLITCH_CASES) && mkdir -p $(GLITCH_CASES)
	$(call glitch_sed_case,glitch_net_renamed,1)
	$(call expect_failure,$(call glitch_count_case,$(GLITCH_CASES)/glitch_net_renamed.vcd,$(GLITCH_START),$(GLITCH_CASES)/renamed.log),$(GLITCH_CASES)/renamed.log,^FAIL zero-delay dump .* does not belong to the netlist: 1 nets of the netlist are not in the dump (_000010_); 1 nets of the dump are not in the netlist (_999999_))
	$(call glitch_sed_case,glitch_bus_range,1)
	$(call expect_failure,$(call glitch_count_case,$(GLITCH_CASES)/glitch_bus_range.vcd,$(GLITCH_START),$(GLITCH_CASES)/range.log),$(GLITCH_CASES)/range.log,^FAIL .*cannot map tx_data\[255:1\] of width 256)
	$(call glitch_sed_case,glitch_cycle_unparsed,1)
	$(call expect_failure,$(call glitch_count_case,$(GLITCH_CASES)/glitch_cycle_unparsed.vcd,$(GLITCH_START),$(GLITCH_CASES)/unparsed.log),$(GLITCH_CASES)/unparsed.log,^FAIL .*unparsed vector change b[01]*2 !)
	@: > $(GLITCH_CASES)/empty.vcd
	$(call expect_failure,$(call glitch_count_case,$(GLITCH_CASES)/empty.vcd,$(GLITCH_START),$(GLITCH_CASES)/empty.log),$(GLITCH_CASES)/empty.log,^FAIL .*empty.vcd: no $$enddefinitions)
	$(call expect_failure,$(call glitch_count_case,$(GLITCH_DIR)/zero_delay.vcd,$(GLITCH_EARLY),$(GLITCH_CASES)/window.log),$(GLITCH_CASES)/window.log,^FAIL .*the window, cycles $(GLITCH_EARLY) to $(GLITCH_EARLY_END), is not in the dump)
	@rm -f $(GLITCH_CASES)/*.vcd
