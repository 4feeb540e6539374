# SPARE ISLANDS
# The island table of release 2.1 against its composition, rows and reach to
# registers and clock leaves, and with SPARE_DEF also against the placed
# layout, where every spare must sit as listed with its inputs tied low
# inside its island and its outputs open.
.PHONY: spare-island-check spare-island-check-fails

SPARE_TABLE ?= flow/spare_islands.csv
SPARE_TARGETS ?= flow/spare_targets.csv
SPARE_DEF ?=
SPARE_DIR = $(BUILD)/spare

# $(call spare_islands,TABLE,DEF,LOG)
spare_islands = $(PYTHON_EXE) checks/spare_islands.py --table $(1) --targets $(SPARE_TARGETS) $(if $(2),--def $(2)) > $(3) 2>&1

spare-island-check:
	@mkdir -p $(SPARE_DIR)
	@$(call spare_islands,$(SPARE_TABLE),$(SPARE_DEF),$(SPARE_DIR)/spare_islands.log); \
	  status=$$?; cat $(SPARE_DIR)/spare_islands.log; test $$status -eq 0

# The case moves the first flop of the scheduler's island 40 um along y, off
# the row grid, and drops one of its NAND2 spares.
SPARE_CASE = $(SPARE_DIR)/fails/spare_islands.csv

spare-island-check-fails: tests/cases/spare_islands_damage.sed
	@rm -rf $(dir $(SPARE_CASE)) && mkdir -p $(dir $(SPARE_CASE))
	@sed -f tests/cases/spare_islands_damage.sed $(SPARE_TABLE) > $(SPARE_CASE)
	@test $$(diff $(SPARE_TABLE) $(SPARE_CASE) | grep -c '^[<>]') -eq 3 \
	  || { echo "tests/cases/spare_islands_damage.sed no longer moves one flop and drops one NAND2"; exit 1; }
	$(call expect_failure,$(call spare_islands,$(SPARE_CASE),,$(SPARE_DIR)/fails/spare_islands.log),$(SPARE_DIR)/fails/spare_islands.log,^FAIL i[0-9]* (unit u_sched) has 3 nand2)
	@grep -q '^FAIL spare_i[0-9]*_flop_0 at y [0-9.]* um is off the' $(SPARE_DIR)/fails/spare_islands.log \
	  || { echo "the moved flop was missed"; exit 1; }
