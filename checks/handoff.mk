# HAND-OFF CHECKS
# The views of make handoff held to the floorplan and to flat timing, each
# shown to fail on a bad input from tests/cases by its *-fails target.
.PHONY: handoff-checks handoff-checks-fails check-abstract check-abstract-fails

handoff-checks: check-abstract

handoff-checks-fails: check-abstract-fails

# ABSTRACT
# Outline, pins against flow/pins.tcl, feed points of the chip grid on the
# M9 power pins, and obstructions over M1 to M7.
# $(call abstract_check,LEF,LOG)
abstract_check = { mkdir -p $(dir $(2)) && DATABASE=$(FINAL_DB) LEF=$(1) \
  $(call layout_run,checks/abstract.tcl) > $(2) 2>&1; status=$$?; \
  grep -e '^outline' -e '^pins' -e '^power' -e '^obstructions' -e '^PASS' -e '^FAIL' $(2); test $$status -eq 0; }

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
	@grep -q '^FAIL obstructions: M3 is open' $(CHECKS_DIR)/abstract_fails.log || { echo "the opening on M3 was missed"; exit 1; }
	@grep -q '^FAIL power: feed point (9.76, 16.3) of VDD is on no M9' $(CHECKS_DIR)/abstract_fails.log \
	  || { echo "the narrowed VDD strap was missed"; exit 1; }
