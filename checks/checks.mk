include tools/checks.mk

# OWN CHECKS
# The targets that sign-off does not measure, each on the database named by
# CHECK_DB (the placed one until later stages exist), and each shown to fail
# on a bad input from tests/cases by its *-fails target.
CHECK_DB ?= $(PLACE_DB)
CHECK_SPEF ?=
CHECKS_DIR = $(BUILD)/checks

.PHONY: checks checks-fails check-scan check-scan-fails check-four-state check-four-state-fails \
  check-hold-share check-hold-share-fails check-slvt-share check-slvt-share-fails \
  check-utilization check-utilization-fails check-clocks check-clocks-fails pin-displacement pin-displacement-fails

checks: check-scan check-four-state check-hold-share check-slvt-share check-utilization check-clocks

checks-fails: check-scan-fails check-four-state-fails check-hold-share-fails check-slvt-share-fails \
  check-utilization-fails check-clocks-fails

# A check that the *-fails target expects to fail. It passes only when the
# check failed and its log names the fault.
# $(call expect_failure,CHECK_COMMAND,LOG,PATTERN)
define expect_failure
	@if $(1); then echo "the check passed a bad input (see $(2))"; exit 1; fi
	@grep -q -e '$(3)' $(2) || { echo "the check failed without naming the fault (see $(2))"; exit 1; }
	@echo "fault detected: $$(grep -m 1 -e '$(3)' $(2))"
endef

# LAYOUT CHECKS
# $(call layout_check,SCRIPT,DATABASE,LOG,EDIT)
layout_check = { mkdir -p $(dir $(3)) && DATABASE=$(2) SPEF=$(CHECK_SPEF) $(if $(4),EDIT=$(4)) \
  $(call layout_run,$(1)) > $(3) 2>&1; status=$$?; cat $(3); test $$status -eq 0; }

check-hold-share: $(CHECK_DB)
	@$(call layout_check,checks/hold_share.tcl,$(CHECK_DB),$(CHECKS_DIR)/hold_share.log)

check-hold-share-fails: $(CHECK_DB)
	$(call expect_failure,$(call layout_check,checks/hold_share.tcl,$(CHECK_DB),$(CHECKS_DIR)/hold_share_fails.log,tests/cases/hold_runaway.tcl),$(CHECKS_DIR)/hold_share_fails.log,^FAIL hold buffers are)

check-slvt-share: $(CHECK_DB)
	@$(call layout_check,checks/slvt_share.tcl,$(CHECK_DB),$(CHECKS_DIR)/slvt_share.log)

check-slvt-share-fails: $(CHECK_DB)
	$(call expect_failure,$(call layout_check,checks/slvt_share.tcl,$(CHECK_DB),$(CHECKS_DIR)/slvt_share_fails.log,tests/cases/slvt_swap.tcl),$(CHECKS_DIR)/slvt_share_fails.log,^FAIL SLVT cells are)

check-utilization: $(CHECK_DB)
	@$(call layout_check,checks/utilization.tcl,$(CHECK_DB),$(CHECKS_DIR)/utilization.log)

check-utilization-fails: $(CHECK_DB)
	$(call expect_failure,$(call layout_check,checks/utilization.tcl,$(CHECK_DB),$(CHECKS_DIR)/utilization_fails.log,tests/cases/outline_square.tcl),$(CHECKS_DIR)/utilization_fails.log,^FAIL the die is)

# CLOCK REPORT
# After the clock tree, at the slow corner. The placed database has no tree,
# which the report must refuse.
check-clocks: $(CHECK_DB)
	@$(call layout_check,checks/clock_report.tcl,$(CHECK_DB),$(CHECKS_DIR)/clock_report.log)

check-clocks-fails: $(PLACE_DB)
	$(call expect_failure,$(call layout_check,checks/clock_report.tcl,$(PLACE_DB),$(CHECKS_DIR)/clock_report_fails.log),$(CHECKS_DIR)/clock_report_fails.log,^FAIL no clock tree is built)

# SCAN SHIFT SIMULATION
# The netlist of the database, with one edit script applied where given, is
# shifted in mode shift through all 16 chains. The chains are balanced to
# one flop, or to one flop more than the registers that a functional ECO
# added after the stitch (SCAN_ADDED_FLOPS).
SCAN_ADDED_FLOPS ?= 0
# $(call scan_shift,WORK_DIR,EDIT)
scan_shift = { rm -rf $(1) && mkdir -p $(1) \
  && { DATABASE=$(CHECK_DB) NETLIST=$(1)/netlist.v $(if $(2),EDIT=$(2)) \
       $(call layout_run,checks/write_netlist.tcl) > $(1)/write_netlist.log 2>&1 \
       || { cat $(1)/write_netlist.log; false; }; } \
  && python3 checks/scan_prepare.py --netlist $(1)/netlist.v --testbench checks/scan_shift_tb.sv \
       --macros tb/models/fakeram.sv --out $(1) \
  && { $(call sim_gates_run,$(1)/files.f,scan_shift_tb,+scan_flops=$$(cat $(1)/scan_flops) +added_flops=$(SCAN_ADDED_FLOPS),$(1)/sim.log); \
       status=$$?; grep -e '^chain' -e 'flops on' -e 'chains' -e '^SCAN SHIFT' $(1)/sim.log; \
       test $$status -eq 0 && grep -q '^SCAN SHIFT PASS' $(1)/sim.log; }; }

check-scan: $(CHECK_DB)
	@$(call scan_shift,$(CHECKS_DIR)/scan,)

check-scan-fails: $(CHECK_DB)
	$(call expect_failure,$(call scan_shift,$(CHECKS_DIR)/scan_fails,tests/cases/scan_si_open.tcl),$(CHECKS_DIR)/scan_fails/sim.log,BROKEN)

# FOUR-STATE SIMULATION
# The RTL from X through a power-on reset of both pins (8 clk cycles), then
# a full reset (24 clk cycles), rst_n alone (8 clk cycles) and axi_aresetn
# alone (8 axi_clk cycles). No control output may be unknown from the cycle
# after the power-on release to the end. While a pin is low, the ready and
# valid outputs of its domain must be known and low from the third rising
# edge of its clock (clk for rst_n, axi_clk for axi_aresetn), and axi_clk
# must keep toggling. The divider that makes axi_clk has no reset, so the
# run is made once for each of its power-on values and both must pass.
FOUR_STATE_FILES = $(wildcard tb/models/*.sv) $(SOURCES) checks/four_state_tb.sv
FOUR_STATE_DIR = $(CHECKS_DIR)/four_state

# $(call four_state,WORK_DIR,FILES,DIVIDER_START)
four_state = { mkdir -p $(1) && printf '%s\n' $(abspath $(2)) > $(1)/files.f \
  && { $(call sim_rtl_run,$(1)/files.f,four_state_tb,+divider_start=$(3),$(1)/sim.log); status=$$?; \
       grep -e '^divider starts' $(1)/sim.log; grep -m 20 -e '^UNKNOWN' -e '^HIGH' -e '^STOPPED' -e '^UNCHECKED' $(1)/sim.log; \
       grep -e 'released at' -e 'sweep' -e 'edges checked' -e '^FOUR STATE' $(1)/sim.log; \
       test $$status -eq 0 && grep -q '^FOUR STATE PASS' $(1)/sim.log; }; }

check-four-state: $(FOUR_STATE_FILES)
	@rm -rf $(FOUR_STATE_DIR)
	@status=0; \
	  $(call four_state,$(FOUR_STATE_DIR)/start_0,$(FOUR_STATE_FILES),0) || status=1; \
	  $(call four_state,$(FOUR_STATE_DIR)/start_1,$(FOUR_STATE_FILES),1) || status=1; \
	  test $$status -eq 0

# The case is a copy of the control port with the reset of its write
# response valid removed, run from both divider starts.
# The control port is the one that the file list holds: rtl/'s, or the
# patched copy's for releases 1.2 to 2.0.
FOUR_STATE_CASE = $(CHECKS_DIR)/four_state_fails/pds_axi_ctl.sv
FOUR_STATE_AXI = $(filter %pds_axi_ctl.sv,$(FOUR_STATE_FILES))

check-four-state-fails: $(FOUR_STATE_FILES) tests/cases/axi_bvalid_no_reset.sed
	@rm -rf $(CHECKS_DIR)/four_state_fails && mkdir -p $(CHECKS_DIR)/four_state_fails
	@test $(words $(FOUR_STATE_AXI)) -eq 1 || { echo "the file list holds $(words $(FOUR_STATE_AXI)) control ports"; exit 1; }
	@sed -f tests/cases/axi_bvalid_no_reset.sed $(FOUR_STATE_AXI) > $(FOUR_STATE_CASE)
	@! cmp -s $(FOUR_STATE_AXI) $(FOUR_STATE_CASE) || { echo "tests/cases/axi_bvalid_no_reset.sed no longer changes $(FOUR_STATE_AXI)"; exit 1; }
	$(call expect_failure,$(call four_state,$(CHECKS_DIR)/four_state_fails/start_0,$(patsubst $(FOUR_STATE_AXI),$(FOUR_STATE_CASE),$(FOUR_STATE_FILES)),0),$(CHECKS_DIR)/four_state_fails/start_0/sim.log,^UNKNOWN axi_bvalid)
	$(call expect_failure,$(call four_state,$(CHECKS_DIR)/four_state_fails/start_1,$(patsubst $(FOUR_STATE_AXI),$(FOUR_STATE_CASE),$(FOUR_STATE_FILES)),1),$(CHECKS_DIR)/four_state_fails/start_1/sim.log,^UNKNOWN axi_bvalid)

# PIN DISPLACEMENT
# Signal pins of an earlier layout's DEF against a later abstract, by the edge
# groups of flow/pins.tcl, for example the RTL freeze's placed DEF against
# the release's LEF.
PIN_GROUPS = flow/pins.tcl

# $(call pin_displacement,DEF,LEF,GROUPS,LOG)
pin_displacement = { mkdir -p $(dir $(4)) && python3 checks/pin_displacement.py --def $(1) --lef $(2) --groups $(3) \
  > $(4) 2>&1; status=$$?; cat $(4); test $$status -eq 0; }

define need_pin_inputs
	@test -n "$(FREEZE_DEF)" -a -n "$(RELEASE_LEF)" || { echo "$@ needs FREEZE_DEF and RELEASE_LEF"; exit 1; }
endef

pin-displacement:
	$(need_pin_inputs)
	@$(call pin_displacement,$(FREEZE_DEF),$(RELEASE_LEF),$(PIN_GROUPS),$(CHECKS_DIR)/pin_displacement.log)

# The cases take ack_valid out of the LEF, break the placement of ack_valid
# in the DEF and drop the rtx group from the pin script, one at a time.
PIN_CASE_DIR = $(CHECKS_DIR)/pin_displacement_fails

pin-displacement-fails: tests/cases/pin_lef_dropped.sed tests/cases/pin_def_unparsed.sed tests/cases/pin_group_dropped.sed
	$(need_pin_inputs)
	@rm -rf $(PIN_CASE_DIR) && mkdir -p $(PIN_CASE_DIR)
	@sed -f tests/cases/pin_lef_dropped.sed $(RELEASE_LEF) > $(PIN_CASE_DIR)/dropped.lef
	@test $$(diff $(RELEASE_LEF) $(PIN_CASE_DIR)/dropped.lef | grep -c '^<') -eq 8 \
	  || { echo "tests/cases/pin_lef_dropped.sed no longer takes out the eight lines of ack_valid"; exit 1; }
	$(call expect_failure,$(call pin_displacement,$(FREEZE_DEF),$(PIN_CASE_DIR)/dropped.lef,$(PIN_GROUPS),$(PIN_CASE_DIR)/dropped.log),$(PIN_CASE_DIR)/dropped.log,^FAIL ack_valid is in the DEF only)
	@sed -f tests/cases/pin_def_unparsed.sed $(FREEZE_DEF) > $(PIN_CASE_DIR)/unparsed.def
	@test $$(diff $(FREEZE_DEF) $(PIN_CASE_DIR)/unparsed.def | grep -c '^>') -eq 1 \
	  || { echo "tests/cases/pin_def_unparsed.sed no longer changes one line"; exit 1; }
	$(call expect_failure,$(call pin_displacement,$(PIN_CASE_DIR)/unparsed.def,$(RELEASE_LEF),$(PIN_GROUPS),$(PIN_CASE_DIR)/unparsed.log),$(PIN_CASE_DIR)/unparsed.log,^FAIL .*unparsed PINS line [0-9]*: + PLACED AT)
	@sed -f tests/cases/pin_group_dropped.sed $(PIN_GROUPS) > $(PIN_CASE_DIR)/pins.tcl
	@test $$(diff $(PIN_GROUPS) $(PIN_CASE_DIR)/pins.tcl | grep -c '^<') -eq 1 \
	  || { echo "tests/cases/pin_group_dropped.sed no longer takes out the rtx group"; exit 1; }
	$(call expect_failure,$(call pin_displacement,$(FREEZE_DEF),$(RELEASE_LEF),$(PIN_CASE_DIR)/pins.tcl,$(PIN_CASE_DIR)/groups.log),$(PIN_CASE_DIR)/groups.log,^FAIL rtx_valid is in no group)
