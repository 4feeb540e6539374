# RELEASE 2.0: THE 1 GHZ SPEED GRADE
# Release 1.2's function (the patched copy of eco/burst.mk) implemented again
# for a 1 GHz core clock, behind release 1.3's pins and outline, under
# build/fast. Each stage of the main flow runs again in a make of its own with
# the 1 GHz constraints, the 1 GHz flow settings, the patched copy's sources
# and its own build folder: make fast-STAGE runs stage STAGE there (fast-synth,
# fast-place, fast-place-timing, fast-cts, fast-route, fast-final, ...), and
# make fast builds it to GDS.
FAST := $(BUILD)/fast
FAST_SDC := constraints/func_1ghz.sdc
FAST_FLOW_CONFIG := flow/config_1ghz.mk
FAST_DESIGN := $(FAST)/design.json
FAST_PERIOD_NS := 1.000
FAST_SETTINGS = BUILD=$(FAST) DESIGN_SDC=$(FAST_SDC) FLOW_CONFIG=$(FAST_FLOW_CONFIG) \
  FLOW_CONFIG_MORE=$(FAST_FLOW_CONFIG) 'SOURCES=$(BURST_SOURCES)'

.PHONY: fast fast-design

fast: fast-vt-final

# The design file of release 2.0: the patched copy's, with its clock at 1 GHz
# (the bench takes its period from it, so the workload that prices power runs
# at 1 GHz) and the 1 GHz constraints and flow settings.
fast-design: $(FAST_DESIGN)

$(FAST_DESIGN): $(BURST_DESIGN) speed/fast.mk
	mkdir -p $(@D)
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = float(sys.argv[2]); \
	  d["clocks"][0].update(period_ns=p, target_ns=p); d["flow"] = {"config": sys.argv[3], "sdc": [sys.argv[4]]}; \
	  json.dump(d, open(sys.argv[5], "w"), indent=2)' $(BURST_DESIGN) $(FAST_PERIOD_NS) $(FAST_FLOW_CONFIG) $(FAST_SDC) $@

# Any stage of the main flow, run for release 2.0.
fast-%: $(BURST_DESIGN) $(FAST_DESIGN) FORCE
	$(MAKE) --no-print-directory $(FAST_SETTINGS) $*

# THRESHOLD STAGE
# The last stage of release 2.0 raises thresholds for leakage on the routed
# database (flow/threshold.tcl), then writes the final database, DEF,
# netlist and GDS under build/fast/vt. It runs in the make of release 2.0,
# as fast-vt (the stage), fast-vt-final and fast-threshold-measure.
#
# Setup at SS may fall by 10 ps from sign-off's figure on the routed
# database, and never under 10 ps. FAST_SIGNOFF_SETUP is that figure and
# FAST_SETUP_OFFSET the smallest amount by which sign-off read more slack
# than the stage, endpoint by endpoint, on that database (make fast-offsets).
# Both come from the routed database of the mended RTL (commit d5b0330),
# whose sign-off timing read +44.9 ps at SS; over the 1,084 endpoints under
# 100 ps in the stage, sign-off read from 14.8 ps less (a port path into
# u_framer.ev_segment) to 36.6 ps more, and at least 1.3 ps more on paths
# between registers and macros (run record "Mended RTL of releases 1.1 to
# 2.1", section Layouts). The guard is then 34.9 + 14.8 + 3 = 52.7 ps.
FAST_SIGNOFF_SETUP := 44.9
FAST_SETUP_OFFSET := -14.8
# Its rules exist only in the make of release 2.0.
ifeq ($(DESIGN_SDC),$(FAST_SDC))
VT := $(BUILD)/vt
VT_DB := $(VT)/stage/$(TOP).odb
VT_FINAL_DB := $(VT)/final/$(TOP).odb
VT_FINAL_DEF := $(VT)/final/$(TOP).def
VT_FINAL_GDS := $(VT)/final/$(TOP).gds
VT_NETLIST := $(VT)/final/$(TOP).v
VT_RESULTS := $(BUILD)/pnr/results/asap7/$(TOP)/vt
VT_GDS_VARIABLES = $(filter-out FLOW_VARIANT=power,$(POWER_GDS_VARIABLES)) FLOW_VARIANT=vt

.PHONY: vt vt-final threshold-measure

# $(call threshold_stage,REPORT_DIR,OUTPUT,SETTINGS)
threshold_stage = DATABASE=$(FINAL_DB) REPORT_DIR=$(1) OUTPUT=$(2) SIGNOFF_SETUP=$(FAST_SIGNOFF_SETUP) \
  SIGNOFF_SETUP_OFFSET=$(FAST_SETUP_OFFSET) $(3) $(call layout_run,flow/threshold.tcl)

# The stage's own endpoint slacks on the routed database, with no change.
threshold-measure: $(FINAL_DB)
	rm -rf $(VT)/measure && mkdir -p $(VT)/measure
	$(call threshold_stage,$(VT)/measure,$(VT)/measure/unused.odb,MEASURE=1) > $(VT)/measure/measure.log 2>&1 \
	  || { tail -20 $(VT)/measure/measure.log; exit 1; }
	grep "^THRESHOLD" $(VT)/measure/measure.log

vt: $(VT_DB)

$(BUILD)/stamps/vt: FORCE | $(FINAL_DB)
	$(call content_stamp,$(FINAL_DEF) flow/threshold.tcl flow/wire_rc.tcl $(DESIGN_SDC) constraints/shift.sdc,$(NUM_CORES) \
	  $(FAST_SIGNOFF_SETUP) $(FAST_SETUP_OFFSET))

$(VT_DB): $(BUILD)/stamps/vt
	rm -rf $(VT)/stage && mkdir -p $(@D)
	$(call threshold_stage,$(@D),$@) > $(@D)/stage.log 2>&1 || { tail -20 $(@D)/stage.log; exit 1; }
	grep "^THRESHOLD" $(@D)/stage.log

vt-final: $(VT_FINAL_DB)

# The GDS merge reads the SRAM threshold's layouts too, as in release 1.3.
$(VT_FINAL_DB): $(VT_DB) flow/final.tcl
	rm -rf $(VT)/final && mkdir -p $(@D)
	DATABASE=$< OUTPUT=$@.new DEF=$(VT_FINAL_DEF) NETLIST=$(VT_NETLIST) $(call layout_run,flow/final.tcl) \
	  > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }
	cp $(VT)/stage/routed.spef $(VT)/final/routed_before_thresholds.spef
	mkdir -p $(VT_RESULTS) $(BUILD)/pnr/logs/asap7/$(TOP)/vt && cp $(VT_FINAL_DEF) $(VT_RESULTS)/6_final.def
	$(FLOW) $(VT_GDS_VARIABLES) do-gds
	cp $(VT_RESULTS)/6_final.gds $(VT_FINAL_GDS)
	mv $@.new $@

$(VT_FINAL_DEF) $(VT_FINAL_GDS): $(VT_FINAL_DB)

.PHONY: equiv-final
equiv-final: $(VT_FINAL_DB)
	$(call equiv_run,$(VT_FINAL_DB),$(BUILD)/equiv_final,$(SOURCES))

endif

# The stage's endpoint slacks on the routed database against sign-off's
# timing of it (a run of the 2.0 configuration whose files name that
# database), and the same comparison shown to fail on a cut line.
.PHONY: fast-offsets fast-offsets-fails
FAST_OFFSET_SIGNOFF ?= $(BUILD)/signoff/$(TOP)_1ghz
FAST_MEASURED = $(FAST)/vt/measure/start_endpoints.tsv
fast-offsets:
	python3 checks/endpoint_offsets.py $(FAST_MEASURED) $(FAST_OFFSET_SIGNOFF)/timing/func/SS/sta.tsv

fast-offsets-fails:
	@mkdir -p $(FAST)/vt/fails
	sed -f tests/cases/endpoint_cut.sed $(FAST_MEASURED) > $(FAST)/vt/fails/cut.tsv
	$(call expect_failure,python3 checks/endpoint_offsets.py $(FAST)/vt/fails/cut.tsv \
	  $(FAST_OFFSET_SIGNOFF)/timing/func/SS/sta.tsv > $(FAST)/vt/fails/cut.log 2>&1,$(FAST)/vt/fails/cut.log,^FAIL .* line 3 is unparsed)

# CHECKS, VIEWS AND SIGN-OFF OF RELEASE 2.0
# Each on the final database of the threshold stage.
FAST_CONFIG := signoff/$(TOP)_1ghz.toml
FAST_FINAL_DB := $(FAST)/vt/final/$(TOP).odb
FAST_FINAL_DEF := $(FAST)/vt/final/$(TOP).def
FAST_FINAL_GDS := $(FAST)/vt/final/$(TOP).gds
FAST_NETLIST := $(FAST)/vt/final/$(TOP).v
FAST_VIEWS = HANDOFF=$(FAST)/handoff HANDOFF_DB=$(FAST_FINAL_DB) HANDOFF_GDS=$(FAST_FINAL_GDS) \
  HANDOFF_NETLIST=$(FAST_NETLIST) HANDOFF_STAMP=$(FAST)/stamps/handoff CHECKS_DIR=$(FAST)/checks
FAST_AFTER = POWER_REPORT_DB=$(FAST_FINAL_DB) POWER_REPORT_SIGNOFF=$(BUILD)/signoff/$(TOP)_1ghz \
  POWER_REPORT_CONFIG=$(FAST_CONFIG) POWER_REPORT_DIR=$(FAST)/report

.PHONY: fast-early fast-equiv-final fast-equiv-final-rtl fast-checks fast-checks-fails fast-handoff fast-glitch fast-power-report fast-signoff \
  fast-model-diff fast-layout-image fast-equiv-final-placed fast-equiv-final-placed-fails

# Early sign-off of the placed design, for CI.
fast-early: fast-place
	signoff run $(FAST_CONFIG) --early $(FAST)/place/$(TOP).def --out $(BUILD)/signoff/$(TOP)_1ghz_early

# The final netlist proved equal to the 1 GHz synthesis, which sign-off's rtl
# check compares with the patched RTL, and the placed netlist proved equal
# to the patched RTL (make fast-equiv, in CI). The direct proof of the final
# netlist against the RTL (make fast-equiv-final-rtl) ended inconclusive on
# the first final database (speed grade record, section What was not done).
fast-equiv-final: fast-vt-final
	tools/equiv_netlists.sh $(FAST)/synth/$(TOP).v $(FAST_NETLIST) $(FAST)/equiv_synth_final

# It runs in the make of release 2.0, whose synthesis stages are its hints.
fast-equiv-final-rtl: fast-vt-final
	$(FAST_MAKE) equiv-final

# The final netlist proved equal to the placed netlist, which make fast-equiv
# proves equal to the patched RTL. A later netlist of the same layout takes
# the same proof with FAST_EQUIV_NETLIST and FAST_EQUIV_DIR.
FAST_PLACE_DB := $(FAST)/place/$(TOP).odb
FAST_EQUIV_NETLIST ?= $(FAST_NETLIST)
FAST_EQUIV_DIR ?= $(FAST)/equiv_placed_final
FAST_EQUIV_FAILS = $(FAST_EQUIV_DIR)_fails

fast-equiv-final-placed: fast-vt-final
	$(call equiv_placed_run,$(FAST_PLACE_DB),$(FAST_EQUIV_NETLIST),$(FAST_EQUIV_DIR))

# The same proof must fail once an inverter of the netlist is a buffer.
fast-equiv-final-placed-fails: fast-vt-final
	@rm -rf $(FAST_EQUIV_FAILS) && mkdir -p $(FAST_EQUIV_FAILS)
	sed -f tests/cases/equiv_inverter_buffer.sed $(FAST_EQUIV_NETLIST) > $(FAST_EQUIV_FAILS)/changed.v
	$(call expect_failure,$(call equiv_placed_run,$(FAST_PLACE_DB),$(FAST_EQUIV_FAILS)/changed.v,$(FAST_EQUIV_FAILS)/proof) \
	  > $(FAST_EQUIV_FAILS)/proof.log 2>&1,$(FAST_EQUIV_FAILS)/proof.log,$(EQUIV_DIFFERENCE))

# The own checks: scan shift through every chain, four-state simulation of
# the patched RTL, hold-buffer and SLVT shares, utilization and clock
# targets.
FAST_MAKE = $(MAKE) --no-print-directory $(FAST_SETTINGS)

fast-checks: fast-vt-final
	$(FAST_MAKE) checks CHECK_DB=$(FAST_FINAL_DB)

fast-checks-fails: fast-vt-final
	$(FAST_MAKE) checks-fails CHECK_DB=$(FAST_FINAL_DB)

# The hand-off views of the final database and their checks.
fast-handoff: fast-vt-final
	$(FAST_MAKE) handoff $(FAST_VIEWS)
	$(FAST_MAKE) -k handoff-checks $(FAST_VIEWS)

# Glitch power of the final database, on the 1 GHz workload.
fast-glitch: fast-vt-final
	$(MAKE) glitch GLITCH_DB=$(FAST_FINAL_DB) GLITCH_DIR=$(FAST)/glitch GLITCH_PERIOD_NS=$(FAST_PERIOD_NS)

# Power reports of the whole sign-off run.
fast-power-report:
	$(MAKE) power-report $(FAST_AFTER)

# The whole run with its proofs, checks, views, glitch power and reports.
fast-signoff: fast-vt-final
	signoff run $(FAST_CONFIG) -j $(NUM_CORES)
	$(MAKE) fast-equiv
	$(MAKE) fast-equiv-final
	$(MAKE) fast-equiv-final-placed
	$(MAKE) fast-checks
	$(MAKE) fast-handoff
	$(MAKE) fast-glitch
	$(MAKE) fast-power-report

# Timing models against release 1.3's.
fast-model-diff: $(POWER)/handoff/$(TOP).lef
	@for view in func_slow func_fast shift_slow shift_fast; do \
	  echo "$$view:"; \
	  python3 checks/liberty_diff.py $(POWER)/handoff/$(TOP)_$$view.lib $(FAST)/handoff/$(TOP)_$$view.lib || exit 1; \
	done

fast-layout-image: fast-vt-final
	$(PYTHON_EXE) flow/layout_image.py $(FAST_FINAL_DEF) $(FAST)/layout.png
	convert $(FAST)/layout.png -resize 600x runs/layout_1ghz.png

# PATH CLASSES
# Setup at SS by the known classes of paths at 1 GHz (checks/path_classes.py)
# at placement, on global routes, on the routed database and on the final
# one of the build, in the build's own functional constraints. make
# fast-path-classes gives them for release 2.0; make path-classes
# DESIGN_SDC=constraints/func_1ghz.sdc gives release 1.1's layout timed at
# 1 GHz, the starting point.
PATH_CLASSES_DIR = $(BUILD)/checks/path_classes
# $(call path_classes,STAGE,DATABASE)
path_classes = mkdir -p $(PATH_CLASSES_DIR) && DATABASE=$(2) STAGE=$(1) ENDPOINTS=$(PATH_CLASSES_DIR)/$(1).tsv \
  $(call layout_run,flow/path_classes.tcl) > $(PATH_CLASSES_DIR)/$(1).log 2>&1 \
  || { tail -5 $(PATH_CLASSES_DIR)/$(1).log; exit 1; }; \
  grep "^PATHS" $(PATH_CLASSES_DIR)/$(1).log; python3 checks/path_classes.py $(PATH_CLASSES_DIR)/$(1).tsv

.PHONY: path-classes
path-classes:
	@$(call path_classes,place,$(PLACE_DB))
	@$(call path_classes,global_route,$(PNR_RESULTS)/5_1_grt.odb)
	@$(call path_classes,routed,$(FINAL_DB))
