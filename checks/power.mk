# POWER REPORTS
# Where the power of a routed database goes, from its cells and sign-off's
# power run on it. Nothing here is a prerequisite: the database and the
# sign-off folder are only read, and a missing input fails the report.
POWER_REPORT_DB ?= $(BUILD)/burst/final/$(TOP).odb
POWER_REPORT_SIGNOFF ?= $(BUILD)/signoff/$(TOP)_burst
POWER_REPORT_CONFIG ?= signoff/$(TOP)_burst.toml
POWER_REPORT_DIR ?= $(BUILD)/power_report
POWER_LIBERTY ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

POWER_CELLS = $(POWER_REPORT_DIR)/cells.tsv
POWER_INSTANCES = $(POWER_REPORT_SIGNOFF)/power/instances.tsv
POWER_ACTIVITY = $(POWER_REPORT_SIGNOFF)/activity/activity.tcl
POWER_FAILS = $(POWER_REPORT_DIR)/fails
POWER_COMMA := ,

.PHONY: power-report power-cells power-parts power-leakage power-vt-mix power-clock-gating power-macros \
  power-report-fails

power-report: power-parts power-leakage power-vt-mix power-clock-gating power-macros

# $(call power_cells,DATABASE,CELLS,LOG,EDIT)
power_cells = { mkdir -p $(dir $(2)) && DATABASE=$(1) CELLS=$(2) $(if $(4),EDIT=$(4)) \
  $(call layout_run,checks/power_cells.tcl) > $(3) 2>&1; status=$$?; grep -e '^FAIL' -e '^ ' $(3); test $$status -eq 0; }

# $(call power_table,REPORT,ARGUMENTS,LOG)
power_table = { mkdir -p $(dir $(3)) && python3 checks/power_report.py $(1) --cells-source $(POWER_REPORT_DB) $(2) \
  > $(3) 2>&1; status=$$?; cat $(3); test $$status -eq 0; }

PARTS_INPUTS = --instances $(POWER_INSTANCES) --report $(POWER_REPORT_SIGNOFF)/report.json --config $(POWER_REPORT_CONFIG)
LEAKAGE_INPUTS = --instances $(POWER_INSTANCES) --liberty $(POWER_LIBERTY)
VT_MIX_INPUTS = --liberty $(POWER_LIBERTY)
GATING_INPUTS = --instances $(POWER_INSTANCES) --activity $(POWER_ACTIVITY) --liberty $(POWER_LIBERTY)
MACRO_INPUTS = --instances $(POWER_INSTANCES) --activity $(POWER_ACTIVITY) --report $(POWER_REPORT_SIGNOFF)/report.json \
  --config $(POWER_REPORT_CONFIG) --liberty $(POWER_LIBERTY)

power-cells:
	@$(call power_cells,$(POWER_REPORT_DB),$(POWER_CELLS),$(POWER_REPORT_DIR)/cells.log)

power-parts: power-cells
	@$(call power_table,parts,--cells $(POWER_CELLS) $(PARTS_INPUTS) --out $(POWER_REPORT_DIR),$(POWER_REPORT_DIR)/parts.log)

power-leakage: power-cells
	@$(call power_table,leakage,--cells $(POWER_CELLS) $(LEAKAGE_INPUTS) --out $(POWER_REPORT_DIR),$(POWER_REPORT_DIR)/leakage.log)

power-vt-mix: power-cells
	@$(call power_table,vt-mix,--cells $(POWER_CELLS) $(VT_MIX_INPUTS) --out $(POWER_REPORT_DIR),$(POWER_REPORT_DIR)/vt_mix.log)

power-clock-gating: power-cells
	@$(call power_table,clock-gating,--cells $(POWER_CELLS) $(GATING_INPUTS) --out $(POWER_REPORT_DIR),$(POWER_REPORT_DIR)/clock_gating.log)

power-macros: power-cells
	@$(call power_table,macros,--cells $(POWER_CELLS) $(MACRO_INPUTS) --out $(POWER_REPORT_DIR),$(POWER_REPORT_DIR)/macros.log)

# FAILING CASES
# Each case damages one input with a script from tests/cases, checks that
# the script still changes what it should, and expects the report to fail
# and name the fault.
# $(call power_case,SCRIPT,INPUT,OUTPUT,CHANGED_LINES)
define power_case
	@sed -f $(1) $(2) > $(3)
	@test $$(diff $(2) $(3) | grep -c '^<') -eq $(4) || { echo "$(1) no longer changes $(4) lines of $(2)"; exit 1; }
endef

power-report-fails: power-cells
	@rm -rf $(POWER_FAILS) && mkdir -p $(POWER_FAILS)
	$(call expect_failure,$(call power_cells,$(POWER_REPORT_DB),$(POWER_FAILS)/cells.tsv,$(POWER_FAILS)/clock_open.log,tests/cases/power_clock_open.tcl),$(POWER_FAILS)/clock_open.log,^FAIL u_sched.disable_write$$_SDFF_PP0_ has no net on CLK)
	$(call expect_failure,$(call power_cells,$(POWER_REPORT_DB),$(POWER_FAILS)/cells.tsv,$(POWER_FAILS)/fan_out_loop.log,tests/cases/power_fan_out_loop.tcl),$(POWER_FAILS)/fan_out_loop.log,^FAIL combinational loop through _[0-9]*_$(POWER_COMMA) reached again from _[0-9]*_)
	$(call power_case,tests/cases/power_fan_out_unknown.sed,$(POWER_CELLS),$(POWER_FAILS)/fan_out_unknown.tsv,1)
	$(call expect_failure,$(call power_table,parts,--cells $(POWER_FAILS)/fan_out_unknown.tsv $(PARTS_INPUTS) --out $(POWER_FAILS),$(POWER_FAILS)/fan_out_unknown.log),$(POWER_FAILS)/fan_out_unknown.log,^FAIL .*fan_out_unknown.tsv line [0-9]* gives _[0-9]*_ the unknown fan_out_unit u_nowhere)
	$(call power_case,tests/cases/power_fan_out_dropped.sed,$(POWER_CELLS),$(POWER_FAILS)/fan_out_dropped.tsv,$$(wc -l < $(POWER_CELLS)))
	$(call expect_failure,$(call power_table,parts,--cells $(POWER_FAILS)/fan_out_dropped.tsv $(PARTS_INPUTS) --out $(POWER_FAILS),$(POWER_FAILS)/fan_out_dropped.log),$(POWER_FAILS)/fan_out_dropped.log,^FAIL .*fan_out_dropped.tsv has no column fan_out_unit)
	$(call expect_failure,$(call power_table,parts,--cells $(POWER_CELLS) $(PARTS_INPUTS:$(POWER_REPORT_SIGNOFF)/report.json=$(POWER_FAILS)/missing/report.json) --out $(POWER_FAILS),$(POWER_FAILS)/report_missing.log),$(POWER_FAILS)/report_missing.log,^FAIL no sign-off report: .*missing/report.json)
	$(call power_case,tests/cases/power_row_cut.sed,$(POWER_INSTANCES),$(POWER_FAILS)/row_cut.tsv,1)
	$(call expect_failure,$(call power_table,parts,--cells $(POWER_CELLS) $(PARTS_INPUTS:$(POWER_INSTANCES)=$(POWER_FAILS)/row_cut.tsv) --out $(POWER_FAILS),$(POWER_FAILS)/row_cut.log),$(POWER_FAILS)/row_cut.log,^FAIL the instance table .* misses 1 of the database instances: u_sched.u_ram_a.u_macro (fakeram_256x64))
	$(call power_case,tests/cases/power_sum_off.sed,$(POWER_INSTANCES),$(POWER_FAILS)/sum_off.tsv,1)
	$(call expect_failure,$(call power_table,parts,--cells $(POWER_CELLS) $(PARTS_INPUTS:$(POWER_INSTANCES)=$(POWER_FAILS)/sum_off.tsv) --out $(POWER_FAILS),$(POWER_FAILS)/sum_off.log),$(POWER_FAILS)/sum_off.log,^FAIL the instance table with the budgets sums to [0-9.]* mW$(POWER_COMMA) report.json gives power_mw [0-9.]* mW)
	$(call power_case,tests/cases/power_cell_unmatched.sed,$(POWER_CELLS),$(POWER_FAILS)/unmatched.tsv,1)
	$(call expect_failure,$(call power_table,leakage,--cells $(POWER_FAILS)/unmatched.tsv $(LEAKAGE_INPUTS) --out $(POWER_FAILS),$(POWER_FAILS)/unmatched_leakage.log),$(POWER_FAILS)/unmatched_leakage.log,^FAIL no Liberty cell DFFHQNV2Xx1_ASAP7_75t_R at TT)
	$(call expect_failure,$(call power_table,vt-mix,--cells $(POWER_FAILS)/unmatched.tsv $(VT_MIX_INPUTS) --out $(POWER_FAILS),$(POWER_FAILS)/unmatched_vt_mix.log),$(POWER_FAILS)/unmatched_vt_mix.log,^FAIL no Liberty cell DFFHQNV2Xx1_ASAP7_75t_R at TT)
	$(call power_case,tests/cases/power_enable_cut.sed,$(POWER_ACTIVITY),$(POWER_FAILS)/enable_cut.tcl,1)
	$(call expect_failure,$(call power_table,clock-gating,--cells $(POWER_CELLS) $(GATING_INPUTS:$(POWER_ACTIVITY)=$(POWER_FAILS)/enable_cut.tcl) --out $(POWER_FAILS),$(POWER_FAILS)/enable_cut.log),$(POWER_FAILS)/enable_cut.log,^FAIL no activity for u_sched.u_turn_gate.u_cell.ENA)
	$(call power_case,tests/cases/power_activity_unparsed.sed,$(POWER_ACTIVITY),$(POWER_FAILS)/unparsed.tcl,1)
	$(call expect_failure,$(call power_table,macros,--cells $(POWER_CELLS) $(MACRO_INPUTS:$(POWER_ACTIVITY)=$(POWER_FAILS)/unparsed.tcl) --out $(POWER_FAILS),$(POWER_FAILS)/unparsed.log),$(POWER_FAILS)/unparsed.log,^FAIL .*unparsed.tcl line [0-9]* is unparsed: set "::so::activity(u_staging.u_ram0.u_macro.ce_in)" {[-0-9.e+]*$(POWER_COMMA) )
