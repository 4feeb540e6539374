# HAND-OFF CHECKS
# The views of make handoff held to the floorplan and to flat timing, each
# shown to fail on a bad input from tests/cases by its *-fails target.
.PHONY: handoff-checks handoff-checks-fails check-abstract check-abstract-fails check-model check-model-fails clock-report

handoff-checks: check-abstract check-model

handoff-checks-fails: check-abstract-fails check-model-fails

# ABSTRACT
# Outline, pins against the groups of flow/pins.tcl and the table of
# flow/pins.csv, feed points of the chip grid on the M9 power pins, and
# obstructions over M1 to M7.
# $(call abstract_check,LEF,LOG)
abstract_check = { mkdir -p $(dir $(2)) && DATABASE=$(HANDOFF_DB) LEF=$(1) \
  $(call layout_run,checks/abstract.tcl) > $(2) 2>&1; status=$$?; \
  grep -e '^outline' -e '^pins' -e '^table' -e '^power' -e '^obstructions' -e '^PASS' -e '^FAIL' $(2); test $$status -eq 0; }

check-abstract: $(HANDOFF)/$(TOP).lef
	@$(call abstract_check,$(HANDOFF)/$(TOP).lef,$(CHECKS_DIR)/abstract.log)

# The case moves ack_valid to the north edge, opens M3 over the north of
# the block and narrows the first VDD strap off its feed points.
ABSTRACT_CASE = $(CHECKS_DIR)/abstract_fails/$(TOP).lef

check-abstract-fails: $(HANDOFF)/$(TOP).lef tests/cases/abstract_faults.sed
	@rm -rf $(dir $(ABSTRACT_CASE)) && mkdir -p $(dir $(ABSTRACT_CASE))
	@sed -f tests/cases/abstract_faults.sed $(HANDOFF)/$(TOP).lef > $(ABSTRACT_CASE)
	@test $$(diff $(HANDOFF)/$(TOP).lef $(ABSTRACT_CASE) | grep -c '^>') -eq 3 \
	  || { echo "tests/cases/abstract_faults.sed no longer makes its three changes"; exit 1; }
	$(call expect_failure,$(call abstract_check,$(ABSTRACT_CASE),$(CHECKS_DIR)/abstract_fails.log),$(CHECKS_DIR)/abstract_fails.log,^FAIL sides: ack_valid is on the top edge)
	@grep -q '^FAIL table: ack_valid is on M4 at' $(CHECKS_DIR)/abstract_fails.log || { echo "the moved pin was missed by the table"; exit 1; }
	@grep -q '^FAIL obstructions: M3 is open' $(CHECKS_DIR)/abstract_fails.log || { echo "the opening on M3 was missed"; exit 1; }
	@grep -q '^FAIL power: feed point (9.76, 16.3) of VDD is on no M9' $(CHECKS_DIR)/abstract_fails.log \
	  || { echo "the narrowed VDD strap was missed"; exit 1; }

# TIMING MODEL
# Flat timing of the routed block and its model in a thin wrapper, at one
# mode and corner a session. Each call keeps its status in a name of its own:
# check-model sums the calls' results in status. The functional forwarded clock comes from the
# corner's fragment, and the shift models carry theirs as an arc.
# $(call model_timing,MODE,CORNER,MODEL,FRAGMENT,WORK_DIR)
model_timing = { mkdir -p $(5) \
  && { STEP=flat MODE=$(1) CORNER=$(2) WORK_DIR=$(5) DATABASE=$(HANDOFF_DB) SPEF=$(HANDOFF)/$(TOP).spef \
       $(call layout_run,checks/model_timing.tcl) > $(5)/flat_$(1)_$(2).log 2>&1 \
       || { tail -5 $(5)/flat_$(1)_$(2).log; false; }; } \
  && { STEP=model MODE=$(1) CORNER=$(2) WORK_DIR=$(5) MODEL=$(3) FRAGMENT=$(4) \
       $(call layout_run,checks/model_timing.tcl) > $(5)/model_$(1)_$(2).log 2>&1; \
       model_status=$$?; sed -n '/^Model against/,$$p' $(5)/model_$(1)_$(2).log | grep -v '^\['; test $$model_status -eq 0; }; }

check-model: $(HANDOFF)/$(TOP).lef
	@status=0; \
	$(call model_timing,func,slow,$(HANDOFF)/$(TOP)_func_slow.lib,$(HANDOFF)/$(TOP)_clocks_func_slow.sdc,$(CHECKS_DIR)/model) \
	  || status=1; \
	$(call model_timing,func,fast,$(HANDOFF)/$(TOP)_func_fast.lib,$(HANDOFF)/$(TOP)_clocks_func_fast.sdc,$(CHECKS_DIR)/model) \
	  || status=1; \
	$(call model_timing,shift,slow,$(HANDOFF)/$(TOP)_shift_slow.lib,,$(CHECKS_DIR)/model) || status=1; \
	$(call model_timing,shift,fast,$(HANDOFF)/$(TOP)_shift_fast.lib,,$(CHECKS_DIR)/model) || status=1; \
	exit $$status

# The functional case writes the fast model with ideal clocks, so that its
# arcs lose the tree's latency, with ack_valid held constant, so that it has
# no arc, and with clock latency at the reset synchronizers that the tree
# does not give. Its fragment loses the forwarded clock's latency. The shift
# case writes the slow model with test_mode at 0, so that it loses the arc to
# axi_clk, and with scan_in[0] held constant.
MODEL_CASE_DIR = $(CHECKS_DIR)/model_fails

# $(call model_case,MODE,CORNER,EDIT)
model_case = grep -v set_driving_cell $(if $(filter func,$(1)),$(DESIGN_SDC),constraints/$(1).sdc) > $(MODEL_CASE_DIR)/views_$(1).sdc \
  && DATABASE=$(HANDOFF_DB) VIEW=liberty OUT_DIR=$(MODEL_CASE_DIR) SPEF=$(HANDOFF)/$(TOP).spef MODE=$(1) CORNER=$(2) \
     SDC=$(MODEL_CASE_DIR)/views_$(1).sdc EDIT=$(3) \
     $(call layout_run,flow/handoff.tcl) > $(MODEL_CASE_DIR)/liberty_$(1)_$(2).log 2>&1 \
  || { tail -20 $(MODEL_CASE_DIR)/liberty_$(1)_$(2).log; exit 1; }

check-model-fails: $(HANDOFF)/$(TOP).lef tests/cases/model_faults.tcl tests/cases/clocks_faults.sed \
  tests/cases/shift_model_faults.tcl
	@rm -rf $(MODEL_CASE_DIR) && mkdir -p $(MODEL_CASE_DIR)
	@$(call model_case,func,fast,tests/cases/model_faults.tcl)
	@sed -f tests/cases/clocks_faults.sed $(HANDOFF)/$(TOP)_clocks_func_fast.sdc > $(MODEL_CASE_DIR)/$(TOP)_clocks_func_fast.sdc
	@test $$(diff $(HANDOFF)/$(TOP)_clocks_func_fast.sdc $(MODEL_CASE_DIR)/$(TOP)_clocks_func_fast.sdc | grep -c '^<') -eq 4 \
	  || { echo "tests/cases/clocks_faults.sed no longer takes out the four latencies"; exit 1; }
	$(call expect_failure,$(call model_timing,func,fast,$(MODEL_CASE_DIR)/$(TOP)_func_fast.lib,$(MODEL_CASE_DIR)/$(TOP)_clocks_func_fast.sdc,$(MODEL_CASE_DIR)),$(MODEL_CASE_DIR)/model_func_fast.log,^FAIL [a-z]* out setup: the model reads)
	@grep -q '^FAIL [0-9]* ports that flat timing times have no path in the model' $(MODEL_CASE_DIR)/model_func_fast.log \
	  || { echo "the port without arcs was missed"; exit 1; }
	@grep -q '^FAIL rst_n in setup: the model reads' $(MODEL_CASE_DIR)/model_func_fast.log \
	  || { echo "the reset arcs' extra latency was missed"; exit 1; }
	@grep -q '^FAIL axi_clk rise late arrival' $(MODEL_CASE_DIR)/model_func_fast.log \
	  || { echo "the fragment without latency was missed"; exit 1; }
	@$(call model_case,shift,slow,tests/cases/shift_model_faults.tcl)
	$(call expect_failure,$(call model_timing,shift,slow,$(MODEL_CASE_DIR)/$(TOP)_shift_slow.lib,,$(MODEL_CASE_DIR)),$(MODEL_CASE_DIR)/model_shift_slow.log,^FAIL axi_clk rise late arrival)
	@grep -q '^FAIL [0-9]* ports that flat timing times have no path in the model, first scan_in\[0\]' \
	  $(MODEL_CASE_DIR)/model_shift_slow.log || { echo "the scan input without arcs was missed"; exit 1; }

# CLOCK REPORT DOCUMENT
# doc/clock_report.rst from the database named by REPORT_DB (release 1.1),
# from FAST_REPORT_DB (release 2.0) and from WINDOW_REPORT_DB (release 3.0),
# the last two with the 1 GHz constraints, one session a corner on
# parasitics extracted once from each.
REPORT_DB ?= $(FINAL_DB)
FAST_REPORT_DB ?= $(BUILD)/fast/vt/final/$(TOP).odb
WINDOW_REPORT_DB ?= $(BUILD)/window/spare/final/$(TOP).odb
REPORT_DIR = $(BUILD)/clock_report

# $(call clock_figures,DATABASE,SDC,FOLDER)
define clock_figures
	rm -rf $(3) && mkdir -p $(3)
	DATABASE=$(1) VIEW=spef OUT_DIR=$(3) SPEF=$(3)/$(TOP).spef \
	  $(call layout_run,flow/handoff.tcl) > $(3)/spef.log 2>&1 || { tail -20 $(3)/spef.log; exit 1; }
	for corner in slow fast; do \
	  DATABASE=$(1) SPEF=$(3)/$(TOP).spef CORNER=$$corner SDC=$(2) FIGURES=$(3)/$$corner.tcl \
	    $(call layout_run,checks/clock_report.tcl) > $(3)/$$corner.log 2>&1 \
	    || { tail -20 $(3)/$$corner.log; exit 1; }; \
	done
endef

clock-report: $(REPORT_DB) $(FAST_REPORT_DB) $(WINDOW_REPORT_DB)
	$(call clock_figures,$(REPORT_DB),constraints/func.sdc,$(REPORT_DIR))
	$(call clock_figures,$(FAST_REPORT_DB),constraints/func_1ghz.sdc,$(REPORT_DIR)/fast)
	$(call clock_figures,$(WINDOW_REPORT_DB),constraints/func_1ghz.sdc,$(REPORT_DIR)/window)
	FIGURES_SLOW=$(REPORT_DIR)/slow.tcl FIGURES_FAST=$(REPORT_DIR)/fast.tcl \
	  FIGURES_SLOW_FAST_GRADE=$(REPORT_DIR)/fast/slow.tcl FIGURES_FAST_FAST_GRADE=$(REPORT_DIR)/fast/fast.tcl \
	  FIGURES_SLOW_WINDOW=$(REPORT_DIR)/window/slow.tcl FIGURES_FAST_WINDOW=$(REPORT_DIR)/window/fast.tcl \
	  DOCUMENT=doc/clock_report.rst tclsh checks/clock_report.tcl
