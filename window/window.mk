# RELEASE 3.0: COMMAND WINDOW IN DATA-IN PDUS
# Release 3.0 carries the session's command window in every Data-In PDU. Its
# reference model, RTL and testbench changes are patches applied after the
# burst length patches, to a copy under build/window, so that rtl/, tb/ and
# eco/burst keep building releases 1.1 to 2.1.
WINDOW := $(BUILD)/window
WINDOW_SRC := $(WINDOW)/src
WINDOW_PATCHES := window/model.patch window/rtl.patch window/bench.patch
WINDOW_COPY := $(WINDOW)/copy.json

.PHONY: window window-copy window-bench

window-copy: $(WINDOW_COPY)

$(BUILD)/stamps/window_copy: FORCE
	$(call content_stamp,$(SOURCES) $(wildcard tb/*.sv tb/models/*.sv) tb/Makefile design.json \
	  $(wildcard $(BURST_PATCHES)) $(wildcard $(WINDOW_PATCHES)) eco/burst.mk window/window.mk,$(WINDOW_PATCHES))

$(WINDOW_COPY): $(BUILD)/stamps/window_copy $(BURST_DESIGN)
	rm -rf $(WINDOW_SRC) && mkdir -p $(WINDOW_SRC)
	cp -r $(BURST_SRC)/rtl $(BURST_SRC)/tb $(BURST_SRC)/design.json $(WINDOW_SRC)/
	for patch in $(WINDOW_PATCHES); do \
	  test -f $$patch || { echo "missing $$patch"; exit 1; }; \
	  patch -d $(WINDOW_SRC) -p1 --no-backup-if-mismatch --forward -s < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  d["model"] = p + d["model"]; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	  $(WINDOW_SRC)/design.json $(WINDOW_SRC) $@

# The bench runs of the patched copy, by the copy's own bench makefile.
window-bench: $(WINDOW_COPY)
	$(MAKE) -C $(WINDOW_SRC)/tb BUILD=$(abspath $(WINDOW))/tb

# The design file of release 3.0: the patched copy's, with its clock at 1 GHz
# and the 1 GHz constraints, as release 2.0's.
WINDOW_PERIOD_NS := 1.000
WINDOW_SDC := constraints/func_1ghz.sdc
WINDOW_FLOW_CONFIG := window/config.mk
WINDOW_DESIGN := $(WINDOW)/design.json

.PHONY: window-design
window-design: $(WINDOW_DESIGN)

$(WINDOW_DESIGN): $(WINDOW_COPY) window/window.mk
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = float(sys.argv[2]); \
	  d["clocks"][0].update(period_ns=p, target_ns=p); d["flow"] = {"config": sys.argv[3], "sdc": [sys.argv[4]]}; \
	  json.dump(d, open(sys.argv[5], "w"), indent=2)' $(WINDOW_COPY) $(WINDOW_PERIOD_NS) $(WINDOW_FLOW_CONFIG) $(WINDOW_SDC) $@

# PATCHED RTL FOR THE LAYOUT
# The layout reads only the RTL of the patched copy. window-rtl-copy writes
# the copy's rtl folder with the RTL patch alone, under the names that the
# whole copy gives them, so the layout can be built before the model and
# bench patches exist, and its stages keep their stamps once the whole copy
# replaces the folder.
WINDOW_RTL_COPY := $(WINDOW)/rtl_copy.json
WINDOW_FLOW_COPY := $(if $(filter-out $(wildcard $(WINDOW_PATCHES)),$(WINDOW_PATCHES)),$(WINDOW_RTL_COPY),$(WINDOW_COPY))

.PHONY: window-rtl-copy
window-rtl-copy: $(WINDOW_RTL_COPY)

$(BUILD)/stamps/window_rtl_copy: FORCE
	$(call content_stamp,$(SOURCES) $(wildcard $(BURST_PATCHES)) $(wildcard window/rtl.patch) eco/burst.mk window/window.mk,)

$(WINDOW_RTL_COPY): $(BUILD)/stamps/window_rtl_copy $(BURST_DESIGN)
	test -f window/rtl.patch || { echo "missing window/rtl.patch"; exit 1; }
	rm -rf $(WINDOW_SRC)/rtl && mkdir -p $(WINDOW_SRC)
	cp -r $(BURST_SRC)/rtl $(WINDOW_SRC)/
	patch -d $(WINDOW_SRC) -p1 --no-backup-if-mismatch --forward -s < window/rtl.patch
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	  json.dump({"files": [sys.argv[2] + "/" + f for f in d["files"]]}, open(sys.argv[3], "w"), indent=2)' \
	  $(BURST_SRC)/design.json $(WINDOW_SRC) $@

# STAGES
# Any stage of the main flow, run for release 3.0 in a make of its own under
# build/window, with the 1 GHz constraints, the settings of window/config.mk
# and the patched RTL: make window-synth, window-place, window-cts, and so on.
# The threshold stage of release 2.0 exists in that make too, with release
# 3.0's own guard figures, which come from its first routed database as
# release 2.0's did (window-threshold-measure, window-offsets).
#
# Sign-off timing of the routed database of release 3.0 (RTL of c545193)
# read +56.9 ps at SS (dmard_data into u_staging.in_data). Over the
# 307 endpoints under 100 ps in the stage, sign-off read from 7.9 ps less
# (dmard_data into u_staging.in_data) to 42.2 ps more, and at least 1.7 ps
# less between registers. The guard is then 46.9 + 7.9 + 3 = 57.8 ps.
WINDOW_SIGNOFF_SETUP := 56.9
WINDOW_SETUP_OFFSET := -7.9
WINDOW_MORE_INPUTS := $(WINDOW_FLOW_CONFIG) flow/config_1ghz.mk window/floorplan.tcl
WINDOW_SETTINGS = BUILD=$(WINDOW) DESIGN_SDC=$(WINDOW_SDC) FLOW_CONFIG=$(WINDOW_FLOW_CONFIG) \
  'FLOW_CONFIG_MORE=$(WINDOW_MORE_INPUTS)' FAST_SIGNOFF_SETUP=$(WINDOW_SIGNOFF_SETUP) \
  FAST_SETUP_OFFSET=$(WINDOW_SETUP_OFFSET)
WINDOW_SOURCES = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(WINDOW_FLOW_COPY))
WINDOW_MAKE = $(MAKE) --no-print-directory $(WINDOW_SETTINGS) "SOURCES=$(WINDOW_SOURCES)" $(WINDOW_SPARE_SETTINGS)

# SPARE ISLANDS
# Release 2.1's islands of spare cells on release 3.0's layout after the
# threshold stage, by the same table generator, stage and checks
# (eco/spare.mk, checks/spare.mk), in release 3.0's make: make
# window-spare-table writes window/spare_islands.csv and
# window/spare_targets.csv from that layout, and make window-spare-final
# builds the final layout with the islands under build/window/spare.
WINDOW_SPARE_SETTINGS = SPARE_BASE_TARGET=vt-final SPARE_BASE_DB=$(WINDOW)/vt/final/$(TOP).odb \
  SPARE_BASE_DEF=$(WINDOW)/vt/final/$(TOP).def SPARE_TABLE=window/spare_islands.csv \
  SPARE_TARGETS=window/spare_targets.csv SPARE_AVOID=window/spare_avoid.csv \
  "SPARE_SOURCE=the final DEF of release 3.0 before the islands (make window-vt-final)"

window: window-spare-final

window-%: $(WINDOW_FLOW_COPY) FORCE
	$(if $(filter vt vt-final equiv-final spare-%,$*),$(if $(WINDOW_SIGNOFF_SETUP),,@echo "release 3.0's guard is not measured: give WINDOW_SIGNOFF_SETUP and WINDOW_SETUP_OFFSET"; exit 1))
	$(WINDOW_MAKE) $*

# PLACEMENT CHECKS
# Release 2.x's checks, but for 17 macros.
WINDOW_PLACE_DB = $(WINDOW)/place/$(TOP).odb
WINDOW_PLACE_DEF = $(WINDOW)/place/$(TOP).def

.PHONY: window-ci-place window-early window-layout-image-place
window-ci-place: window-place
	DATABASE=$(WINDOW_PLACE_DB) MODE=func DESIGN_SDC=$(WINDOW_SDC) REPORT_DIR=$(WINDOW)/checks \
	  $(call layout_run,window/check_place.tcl)
	DATABASE=$(WINDOW_PLACE_DB) MODE=shift DESIGN_SDC=$(WINDOW_SDC) REPORT_DIR=$(WINDOW)/checks \
	  $(call layout_run,window/check_place.tcl)

# Early sign-off of the placed design, for CI.
WINDOW_CONFIG := signoff/$(TOP)_window.toml

window-early: window-place $(WINDOW_DESIGN)
	signoff run $(WINDOW_CONFIG) --early $(WINDOW_PLACE_DEF) --out $(BUILD)/signoff/$(TOP)_window_early

window-layout-image-place: window-place
	$(PYTHON_EXE) window/layout_image.py $(WINDOW_PLACE_DEF) $(WINDOW)/layout_place.png

.PHONY: window-layout-image
window-layout-image: window
	$(PYTHON_EXE) window/layout_image.py $(WINDOW_FINAL_DEF) $(WINDOW)/layout.png
	convert $(WINDOW)/layout.png -resize 600x runs/layout_window.png

# SYNTHESIS BY UNIT
# Logic cells of release 3.0's synthesis against another one, by unit.
# WINDOW_BASE_SYNTH names the other netlist, by default release 2.0's.
WINDOW_BASE_SYNTH ?= $(BUILD)/fast/synth/$(TOP).v

.PHONY: window-cells
window-cells: window-synth
	python3 window/cell_count.py $(WINDOW_BASE_SYNTH) $(WINDOW)/synth/$(TOP).v

# PATH CLASSES
# Setup at SS by path class, release 2.0's classes with those of the command
# window first, on the placed, globally routed and routed databases.
WINDOW_PATH_DIR = $(WINDOW)/checks/path_classes
# $(call window_path_classes,STAGE,DATABASE)
window_path_classes = mkdir -p $(WINDOW_PATH_DIR) && DATABASE=$(2) STAGE=$(1) DESIGN_SDC=$(WINDOW_SDC) \
  ENDPOINTS=$(WINDOW_PATH_DIR)/$(1).tsv $(call layout_run,flow/path_classes.tcl) > $(WINDOW_PATH_DIR)/$(1).log 2>&1 \
  || { tail -5 $(WINDOW_PATH_DIR)/$(1).log; exit 1; }; \
  grep "^PATHS" $(WINDOW_PATH_DIR)/$(1).log; python3 window/path_classes.py $(WINDOW_PATH_DIR)/$(1).tsv

.PHONY: window-path-classes window-path-classes-place window-path-classes-global-route window-path-classes-routed
window-path-classes: window-path-classes-place window-path-classes-global-route window-path-classes-routed

window-path-classes-place: window-place
	@$(call window_path_classes,place,$(WINDOW_PLACE_DB))

window-path-classes-global-route: window-route
	@$(call window_path_classes,global_route,$(WINDOW)/pnr/results/asap7/$(TOP)/base/5_1_grt.odb)

window-path-classes-routed: window-final
	@$(call window_path_classes,routed,$(WINDOW)/final/$(TOP).odb)

# THRESHOLD GUARD
# The stage's endpoint slacks on the routed database against sign-off's
# timing of it, from a run of the 3.0 configuration whose files name that
# database.
.PHONY: window-offsets
WINDOW_OFFSET_SIGNOFF ?= $(BUILD)/signoff/$(TOP)_window

window-offsets:
	python3 checks/endpoint_offsets.py $(WINDOW)/vt/measure/start_endpoints.tsv $(WINDOW_OFFSET_SIGNOFF)/timing/func/SS/sta.tsv

# W2 ASSERTION
# The bench on a copy whose intake makes a task visible at its lookup, before
# its command window row is written: the retransmit run, which reads tasks
# that arrive during their session's turn, must stop on window_before_read.
WINDOW_ASSERT := $(WINDOW)/assert_fails
WINDOW_ASSERT_RUN := retransmit,sequence_retransmit,digest_retransmit,window_reads

.PHONY: window-assert-fails
window-assert-fails: $(WINDOW_COPY)
	rm -rf $(WINDOW_ASSERT) && mkdir -p $(WINDOW_ASSERT)
	cp -r $(WINDOW_SRC)/rtl $(WINDOW_SRC)/tb $(WINDOW_ASSERT)/
	sed -i -f tests/cases/window_early_visible.sed $(WINDOW_ASSERT)/rtl/pds_task_in.sv
	@grep -q 'assign intake_valid = lookup_stage & accept;' $(WINDOW_ASSERT)/rtl/pds_task_in.sv \
	  || { echo "the case no longer applies to pds_task_in.sv"; exit 1; }
	$(call expect_failure,$(MAKE) --no-print-directory -C $(WINDOW_ASSERT)/tb BUILD=$(abspath $(WINDOW_ASSERT))/bench \
	  RUNS=$(WINDOW_ASSERT_RUN) > $(WINDOW_ASSERT)/run.log 2>&1 && ! grep -q 'Assertion failed' $(WINDOW_ASSERT)/bench/*.log, \
	  $(WINDOW_ASSERT)/bench/$(WINDOW_ASSERT_RUN).log,window_before_read)

# FINAL LAYOUT, PROOFS, CHECKS AND VIEWS
# Release 3.0's final layout is the one with the spare islands.
WINDOW_FINAL_DB := $(WINDOW)/spare/final/$(TOP).odb
WINDOW_FINAL_DEF := $(WINDOW)/spare/final/$(TOP).def
WINDOW_FINAL_GDS := $(WINDOW)/spare/final/$(TOP).gds
WINDOW_NETLIST := $(WINDOW)/spare/final/$(TOP).v
WINDOW_VIEWS = HANDOFF=$(WINDOW)/handoff HANDOFF_DB=$(WINDOW_FINAL_DB) HANDOFF_GDS=$(WINDOW_FINAL_GDS) \
  HANDOFF_NETLIST=$(WINDOW_NETLIST) HANDOFF_STAMP=$(WINDOW)/stamps/handoff CHECKS_DIR=$(WINDOW)/checks

.PHONY: window-equiv-final-placed window-equiv-final-placed-fails window-release-checks window-release-checks-fails \
  window-handoff window-model-diff window-power-report window-signoff

# The final netlist proved equal to the placed netlist, which make
# window-equiv proves equal to the patched RTL, and the same proof shown to
# fail once an inverter of the netlist is a buffer. On release 3.0's netlist
# the damaged copy ends without an answer rather than with a difference, so
# the case takes either verdict as the failure.
WINDOW_EQUIV_DIR = $(WINDOW)/equiv_placed_final

window-equiv-final-placed: window
	$(call equiv_placed_run,$(WINDOW_PLACE_DB),$(WINDOW_NETLIST),$(WINDOW_EQUIV_DIR))

window-equiv-final-placed-fails: window
	@rm -rf $(WINDOW_EQUIV_DIR)_fails && mkdir -p $(WINDOW_EQUIV_DIR)_fails
	sed -f tests/cases/equiv_inverter_buffer.sed $(WINDOW_NETLIST) > $(WINDOW_EQUIV_DIR)_fails/changed.v
	$(call expect_failure,$(call equiv_placed_run,$(WINDOW_PLACE_DB),$(WINDOW_EQUIV_DIR)_fails/changed.v,$(WINDOW_EQUIV_DIR)_fails/proof) \
	  > $(WINDOW_EQUIV_DIR)_fails/proof.log 2>&1,$(WINDOW_EQUIV_DIR)_fails/proof.log,$(EQUIV_NOT_PROVED))

# The own checks of release 2.0 on the final database, the island check on
# the placed islands, and the route check against the layout before the
# islands.
window-release-checks: window
	$(WINDOW_MAKE) checks CHECK_DB=$(WINDOW_FINAL_DB) CHECKS_DIR=$(WINDOW)/checks
	$(WINDOW_MAKE) spare-island-check SPARE_DEF=$(WINDOW_FINAL_DEF)
	$(WINDOW_MAKE) spare-route-check

window-release-checks-fails: window
	$(WINDOW_MAKE) checks-fails CHECK_DB=$(WINDOW_FINAL_DB) CHECKS_DIR=$(WINDOW)/checks
	$(WINDOW_MAKE) spare-island-check-fails

# The hand-off views of the final database and their checks.
window-handoff: window
	$(WINDOW_MAKE) handoff $(WINDOW_VIEWS)
	$(WINDOW_MAKE) -k handoff-checks $(WINDOW_VIEWS)

# Timing models against release 2.1's, by port group.
window-model-diff:
	@for view in func_slow func_fast shift_slow shift_fast; do \
	  echo "$$view:"; \
	  python3 checks/liberty_diff.py --by-group $(SPARE)/handoff/$(TOP)_$$view.lib $(WINDOW)/handoff/$(TOP)_$$view.lib || exit 1; \
	done

# Power reports of the whole sign-off run.
window-power-report:
	$(MAKE) power-report POWER_REPORT_DB=$(WINDOW_FINAL_DB) POWER_REPORT_SIGNOFF=$(BUILD)/signoff/$(TOP)_window \
	  POWER_REPORT_CONFIG=$(WINDOW_CONFIG) POWER_REPORT_DIR=$(WINDOW)/report

# The whole run with its proofs, checks, views and reports.
window-signoff: window $(WINDOW_DESIGN)
	signoff run $(WINDOW_CONFIG) -j $(NUM_CORES)
	$(MAKE) --no-print-directory window-equiv
	$(MAKE) --no-print-directory window-equiv-final-placed
	$(MAKE) --no-print-directory window-release-checks
	$(MAKE) --no-print-directory window-handoff
	$(MAKE) --no-print-directory window-power-report
