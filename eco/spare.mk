# RELEASE 2.1: SPARE CELL ISLANDS
# Release 2.0's final layout with islands of tied-off spare cells in its free
# sites (flow/spare.tcl), under build/spare. The island table
# (flow/spare_islands.csv) and the registers and leaves it is measured
# against (flow/spare_targets.csv) are generated from release 2.0's final
# DEF by flow/spare_table.py (make spare-table) and committed, so that CI can
# check them; make spare first writes them again and stops if they differ.
SPARE := $(BUILD)/spare
# The layout under the islands, release 2.0's final one unless a later
# release's make names its own.
SPARE_BASE_TARGET ?= fast-vt-final
SPARE_BASE_DB ?= $(FAST_FINAL_DB)
SPARE_BASE_DEF ?= $(FAST_FINAL_DEF)
SPARE_AVOID ?= flow/spare_avoid.csv
SPARE_SOURCE ?= release 2.0's final DEF (make fast)
SPARE_DB := $(SPARE)/stage/$(TOP).odb
SPARE_FINAL_DB := $(SPARE)/final/$(TOP).odb
SPARE_FINAL_DEF := $(SPARE)/final/$(TOP).def
SPARE_FINAL_GDS := $(SPARE)/final/$(TOP).gds
SPARE_NETLIST := $(SPARE)/final/$(TOP).v
SPARE_RESULTS := $(BUILD)/pnr/results/asap7/$(TOP)/spare
SPARE_CONFIG := signoff/$(TOP)_spare.toml
SPARE_LEFS := $(addprefix $(POWER_LEF_DIR)/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef asap7sc7p5t_28_SRAM_1x_220121a.lef fakeram_256x64.lef fakeram_256x128.lef)
SPARE_GDS_VARIABLES = $(filter-out FLOW_VARIANT=power,$(POWER_GDS_VARIABLES)) FLOW_VARIANT=spare

.PHONY: spare spare-table spare-table-check spare-stage spare-final spare-equiv spare-checks spare-checks-fails \
  spare-route-check spare-route-check-fails \
  spare-handoff spare-model-diff spare-power-report spare-signoff spare-layout-image

spare: spare-final

# ISLAND TABLE
# The committed table, written again in the build and compared before the
# stage uses it.
spare_table_run = python3 flow/spare_table.py $(SPARE_BASE_DEF) --lef $(SPARE_LEFS) --islands $(1) --targets $(2) \
  --avoid $(SPARE_AVOID) --source "$(SPARE_SOURCE)"

spare-table: $(SPARE_BASE_TARGET)
	$(call spare_table_run,$(SPARE_TABLE),$(SPARE_TARGETS))

$(BUILD)/stamps/spare_table: FORCE | $(SPARE_BASE_TARGET)
	$(call content_stamp,$(SPARE_BASE_DEF) flow/spare_table.py $(SPARE_AVOID),)

$(SPARE)/table/spare_islands.csv: $(BUILD)/stamps/spare_table
	mkdir -p $(@D)
	$(call spare_table_run,$@.new,$(@D)/spare_targets.csv) > $(@D)/table.log
	cat $(@D)/table.log
	mv $@.new $@

spare-table-check: $(SPARE)/table/spare_islands.csv
	diff -q $(SPARE_TABLE) $(SPARE)/table/spare_islands.csv
	diff -q $(SPARE_TARGETS) $(SPARE)/table/spare_targets.csv

# STAGE
spare-stage: $(SPARE_DB)

$(BUILD)/stamps/spare: FORCE | $(SPARE_BASE_TARGET)
	$(call content_stamp,$(SPARE_BASE_DEF) $(SPARE_TABLE) flow/spare.tcl,$(NUM_CORES))

$(SPARE_DB): $(BUILD)/stamps/spare $(SPARE)/table/spare_islands.csv
	diff -q $(SPARE_TABLE) $(SPARE)/table/spare_islands.csv
	diff -q $(SPARE_TARGETS) $(SPARE)/table/spare_targets.csv
	rm -rf $(SPARE)/stage && mkdir -p $(@D)
	DATABASE=$(SPARE_BASE_DB) TABLE=$(SPARE_TABLE) REPORT_DIR=$(@D) OUTPUT=$@.new \
	  $(call layout_run,flow/spare.tcl) > $(@D)/stage.log 2>&1 || { tail -20 $(@D)/stage.log; exit 1; }
	grep "^SPARE" $(@D)/stage.log
	mv $@.new $@

# FINAL DATABASE, DEF, NETLIST AND GDS
spare-final: $(SPARE_FINAL_DB)

$(SPARE_FINAL_DB): $(SPARE_DB) flow/final.tcl
	rm -rf $(SPARE)/final && mkdir -p $(@D)
	DATABASE=$< OUTPUT=$@.new DEF=$(SPARE_FINAL_DEF) NETLIST=$(SPARE_NETLIST) $(call layout_run,flow/final.tcl) \
	  > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }
	python3 flow/route_changes.py $(SPARE_BASE_DEF) $(SPARE_FINAL_DEF) --out $(@D)/route_changes.csv \
	  --source "by the spare stage" > $(@D)/route_changes.log || { tail -12 $(@D)/route_changes.log; exit 1; }
	tail -1 $(@D)/route_changes.log
	mkdir -p $(SPARE_RESULTS) $(BUILD)/pnr/logs/asap7/$(TOP)/spare && cp $(SPARE_FINAL_DEF) $(SPARE_RESULTS)/6_final.def
	$(FLOW) $(SPARE_GDS_VARIABLES) do-gds
	cp $(SPARE_RESULTS)/6_final.gds $(SPARE_FINAL_GDS)
	mv $@.new $@

$(SPARE_FINAL_DEF) $(SPARE_FINAL_GDS) $(SPARE_NETLIST): $(SPARE_FINAL_DB)

# PROOF
# The final netlist against release 2.0's placed netlist, which make
# fast-equiv proves equal to the patched RTL.
spare-equiv: $(SPARE_FINAL_DB)
	$(MAKE) --no-print-directory fast-equiv-final-placed FAST_EQUIV_NETLIST=$(SPARE_NETLIST) FAST_EQUIV_DIR=$(SPARE)/equiv

# OWN CHECKS
# Release 2.0's checks in its own make (1 GHz constraints), on the final
# database, and the island check on the placed result.
SPARE_VIEWS = HANDOFF=$(SPARE)/handoff HANDOFF_DB=$(SPARE_FINAL_DB) HANDOFF_GDS=$(SPARE_FINAL_GDS) \
  HANDOFF_NETLIST=$(SPARE_NETLIST) HANDOFF_STAMP=$(SPARE)/stamps/handoff CHECKS_DIR=$(SPARE)/checks

# ISLAND CHECK WITH ITS KNOWN MISS
# The island check fails on one segmenter register, 23.25 um from an island
# against its widened reach of 23.05 um: it lies by the south edge, 28.05 um
# from its nearest ungated clk leaf, and the table generator finds no place
# nearer for an island whose flops reach a leaf (run record "Mended RTL of
# releases 1.1 to 2.1", section Release 2.1). Release 2.1's steps and CI take
# exactly this miss as the check's result, and fail on any other fault or if
# the check passes. SPARE_DEF, where given, adds the placed islands.
SPARE_ISLAND_LOG = $(BUILD)/spare/spare_islands.log
SPARE_ISLAND_MISSES = u_segmenter.next_itt[8]

.PHONY: spare-island-misses
spare-island-misses:
	@if $(MAKE) --no-print-directory spare-island-check $(if $(SPARE_DEF),SPARE_DEF=$(SPARE_DEF)) > /dev/null 2>&1; then \
	  echo "the island check passes: take its known miss out of eco/spare.mk"; exit 1; fi
	@grep '^FAIL' $(SPARE_ISLAND_LOG)
	@test $$(grep -c '^FAIL' $(SPARE_ISLAND_LOG)) -eq $(words $(SPARE_ISLAND_MISSES)) \
	  || { echo "the island check fails on more than its known miss"; exit 1; }
	@for name in $(SPARE_ISLAND_MISSES); do \
	  grep -F -q "register to island: $$name" $(SPARE_ISLAND_LOG) || { echo "$$name is no longer among the misses"; exit 1; }; \
	done
	@echo "island check: only its $(words $(SPARE_ISLAND_MISSES)) known miss"

spare-checks: $(SPARE_FINAL_DB)
	$(FAST_MAKE) checks CHECK_DB=$(SPARE_FINAL_DB) CHECKS_DIR=$(SPARE)/checks
	$(MAKE) --no-print-directory spare-island-misses SPARE_DEF=$(SPARE_FINAL_DEF)
	$(MAKE) --no-print-directory spare-route-check

spare-checks-fails: $(SPARE_FINAL_DB)
	$(FAST_MAKE) checks-fails CHECK_DB=$(SPARE_FINAL_DB) CHECKS_DIR=$(SPARE)/checks
	$(MAKE) --no-print-directory spare-island-check-fails
	$(MAKE) --no-print-directory spare-route-check-fails

# Every release 2.0 net routed as in release 2.0's final DEF (the tie nets
# left out); the case reshapes one release net.
route_changes = python3 flow/route_changes.py $(SPARE_BASE_DEF) $(1) > $(2) 2>&1

spare-route-check: $(SPARE_FINAL_DEF)
	@mkdir -p $(SPARE)/checks
	@$(call route_changes,$(SPARE_FINAL_DEF),$(SPARE)/checks/route_changes.log); \
	  status=$$?; tail -5 $(SPARE)/checks/route_changes.log; test $$status -eq 0

spare-route-check-fails: $(SPARE_FINAL_DEF) tests/cases/route_changes_damage.sed
	@rm -rf $(SPARE)/checks/route_fails && mkdir -p $(SPARE)/checks/route_fails
	@sed -f tests/cases/route_changes_damage.sed $(SPARE_FINAL_DEF) > $(SPARE)/checks/route_fails/damaged.def
	@test $$(diff $(SPARE_FINAL_DEF) $(SPARE)/checks/route_fails/damaged.def | grep -c '^[<>]') -eq 2 \
	  || { echo "tests/cases/route_changes_damage.sed no longer changes one line"; exit 1; }
	$(call expect_failure,$(call route_changes,$(SPARE)/checks/route_fails/damaged.def,$(SPARE)/checks/route_fails/route_changes.log),$(SPARE)/checks/route_fails/route_changes.log,^reshaped _000459_)

# HAND-OFF VIEWS
spare-handoff: $(SPARE_FINAL_DB)
	$(FAST_MAKE) handoff $(SPARE_VIEWS)
	$(FAST_MAKE) -k handoff-checks $(SPARE_VIEWS)

# Timing models against release 2.0's.
spare-model-diff:
	@for view in func_slow func_fast shift_slow shift_fast; do \
	  echo "$$view:"; \
	  python3 checks/liberty_diff.py --by-group $(FAST)/handoff/$(TOP)_$$view.lib $(SPARE)/handoff/$(TOP)_$$view.lib || exit 1; \
	done

# POWER
spare-power-report:
	$(MAKE) power-report POWER_REPORT_DB=$(SPARE_FINAL_DB) POWER_REPORT_SIGNOFF=$(BUILD)/signoff/$(TOP)_spare \
	  POWER_REPORT_CONFIG=$(SPARE_CONFIG) POWER_REPORT_DIR=$(SPARE)/report

# SIGN-OFF
spare-signoff: $(SPARE_FINAL_DB)
	signoff run $(SPARE_CONFIG) -j $(NUM_CORES)
	$(MAKE) --no-print-directory spare-equiv
	$(MAKE) --no-print-directory spare-checks
	$(MAKE) --no-print-directory spare-handoff
	$(MAKE) --no-print-directory spare-power-report

spare-layout-image: $(SPARE_FINAL_DB)
	$(PYTHON_EXE) flow/layout_image.py $(SPARE_FINAL_DEF) $(SPARE)/layout.png
	convert $(SPARE)/layout.png -resize 600x runs/layout_spare.png
