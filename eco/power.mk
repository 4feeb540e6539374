# POWER RECOVERY ECO
# Release 1.3 recovers standard cell power on the routed database of release
# 1.2 (make burst): dead logic removed, thresholds raised where setup allows,
# the burst ECO's leaves resized in place (flow/power_eco.tcl). The function
# is release 1.2's, so the patched copy's design and synthesis stay the
# reference.
POWER := $(BUILD)/power
POWER_ROUTE_DB := $(POWER)/route/$(TOP).odb
POWER_FINAL_DB := $(POWER)/final/$(TOP).odb
POWER_FINAL_DEF := $(POWER)/final/$(TOP).def
POWER_FINAL_GDS := $(POWER)/final/$(TOP).gds
POWER_NETLIST := $(POWER)/final/$(TOP).v
POWER_SPEF := $(POWER)/final/$(TOP).spef
POWER_RESULTS := $(BUILD)/pnr/results/asap7/$(TOP)/power
POWER_REGISTERS_ADDED := $(POWER)/registers_added.txt

# Setup at the slow corner may fall to 45 ps at sign-off. The stage's guard
# is that floor less the smallest amount by which sign-off read more slack
# than the stage, endpoint by endpoint, among the 402 endpoints under 45 ps
# in the stage on the second routed run (power record, section Result).
# The worst paths of the two need not be one path: on release 1.2 they
# differ by 16.1 ps.
POWER_SETUP_FLOOR := 45.0
POWER_SETUP_OFFSET := 6.0

# The GDS merge reads the SRAM threshold's layouts beside the flow's. Given
# on the command line, the LEF list replaces the platform's and the
# configuration's, so it names all of them: the macros, the RVT cells
# (the LVT ones are the platform's own) and the SLVT and SRAM cells.
POWER_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
POWER_GDS_DIR := $(FLOW_HOME)/platforms/asap7/gds
POWER_GDS_VARIABLES = FLOW_VARIANT=power \
  'ADDITIONAL_LEFS=$(POWER_LEF_DIR)/fakeram_256x128.lef $(POWER_LEF_DIR)/fakeram_256x64.lef \
    $(POWER_LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(POWER_LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef \
    $(POWER_LEF_DIR)/asap7sc7p5t_28_SRAM_1x_220121a.lef' \
  'ADDITIONAL_GDS=$(POWER_GDS_DIR)/asap7sc7p5t_28_SL_220121a.gds $(POWER_GDS_DIR)/asap7sc7p5t_28_SRAM_220121a.gds'

.PHONY: power power-judge power-estimate power-equiv power-equiv-release power-checks power-handoff power-signoff power-model-diff \
  power-layout-image power-frozen power-frozen-check power-frozen-fails

$(POWER_REGISTERS_ADDED): $(BURST_PATCH)
	mkdir -p $(@D)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["registers_added"]))' \
	  $(BURST)/patch/summary.json > $@

# $(call power_stage,REPORT_DIR,OUTPUT,SETTINGS)
power_stage = DATABASE=$(BURST_FINAL_DB) REGISTERS_ADDED=$(POWER_REGISTERS_ADDED) REPORT_DIR=$(1) OUTPUT=$(2) \
  SIGNOFF_SETUP_OFFSET=$(POWER_SETUP_OFFSET) SIGNOFF_SETUP_FLOOR=$(POWER_SETUP_FLOOR) $(3) \
  $(call layout_run,flow/power_eco.tcl)

# The changes judged at global route, with thresholds assigned on its wires,
# and no detailed routing.
power-judge: $(BURST_FINAL_DB) $(POWER_REGISTERS_ADDED)
	rm -rf $(POWER)/judge && mkdir -p $(POWER)/judge
	$(call power_stage,$(POWER)/judge,$(POWER)/judge/unused.odb,JUDGE=1) > $(POWER)/judge/judge.log 2>&1 \
	  || { tail -20 $(POWER)/judge/judge.log; exit 1; }
	grep "^POWER" $(POWER)/judge/judge.log | grep -v "^POWER leaf .*kept"

# The saving of each kind of change that the judged stage lists, on the
# workload activity of release 1.2's recorded sign-off run (its instance
# power at the typical corner) and as leakage at the slow corner.
POWER_ESTIMATE_ACTIVITY ?= $(BUILD)/signoff/$(TOP)_burst/activity/activity.tcl
power-estimate:
	DATABASE=$(BURST_FINAL_DB) CHANGES=$(POWER)/judge/changes.tsv SPEF=$(POWER)/judge/start.spef \
	  ACTIVITY=$(POWER_ESTIMATE_ACTIVITY) $(call layout_run,checks/power_estimate.tcl) > $(POWER)/judge/estimate.log 2>&1 \
	  || { tail -20 $(POWER)/judge/estimate.log; exit 1; }
	sed -n '/^ESTIMATE activity/,/^ESTIMATE done/p' $(POWER)/judge/estimate.log

$(BUILD)/stamps/power_route: FORCE | $(BURST_FINAL_DB)
	$(call content_stamp,$(BURST_FINAL_DEF) $(BURST)/patch/summary.json flow/power_eco.tcl flow/wire_rc.tcl \
	  flow/scan_enable.tcl $(DESIGN_SDC),$(NUM_CORES) $(POWER_SETUP_FLOOR) $(POWER_SETUP_OFFSET))

$(POWER_ROUTE_DB): $(BUILD)/stamps/power_route $(POWER_REGISTERS_ADDED)
	rm -rf $(POWER)/route && mkdir -p $(@D)
	$(call power_stage,$(@D),$@) > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	grep "^POWER" $(@D)/route.log | grep -v "^POWER leaf .*kept"

# The GDS is streamed in the flow's results of its own variant, where the
# layer table finds the LEF files.
$(POWER_FINAL_DB): $(POWER_ROUTE_DB) flow/final.tcl
	rm -rf $(POWER)/final && mkdir -p $(@D)
	DATABASE=$< OUTPUT=$@.new DEF=$(POWER_FINAL_DEF) NETLIST=$(POWER_NETLIST) $(call layout_run,flow/final.tcl) \
	  > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }
	cp $(POWER)/route/routed.spef $(POWER_SPEF)
	mkdir -p $(POWER_RESULTS) $(BUILD)/pnr/logs/asap7/$(TOP)/power && cp $(POWER_FINAL_DEF) $(POWER_RESULTS)/6_final.def
	$(FLOW) $(POWER_GDS_VARIABLES) do-gds
	cp $(POWER_RESULTS)/6_final.gds $(POWER_FINAL_GDS)
	mv $@.new $@

$(POWER_FINAL_DEF) $(POWER_FINAL_GDS): $(POWER_FINAL_DB)

power: $(POWER_FINAL_DEF) $(POWER_FINAL_GDS)

# CHECKS OF THE ECO
# The ECO's netlist proved equal to the patched synthesis and to release
# 1.2's routed netlist.
power-equiv: $(POWER_FINAL_DB)
	tools/equiv_netlists.sh $(BURST_SYNTH) $(POWER_NETLIST) $(POWER)/equiv

power-equiv-release: $(POWER_FINAL_DB)
	tools/equiv_netlists.sh $(BURST)/final/$(TOP).v $(POWER_NETLIST) $(POWER)/equiv_release

POWER_VIEWS = HANDOFF=$(POWER)/handoff HANDOFF_DB=$(POWER_FINAL_DB) HANDOFF_GDS=$(POWER_FINAL_GDS) \
  HANDOFF_NETLIST=$(POWER_NETLIST) HANDOFF_STAMP=$(BUILD)/stamps/power_handoff CHECKS_DIR=$(POWER)/checks

# As for release 1.2: the four-state simulation of the patched RTL, and
# chains that may differ by the registers that the burst ECO added.
power-checks: $(POWER_FINAL_DB)
	$(MAKE) checks CHECK_DB=$(POWER_FINAL_DB) CHECKS_DIR=$(POWER)/checks \
	  FOUR_STATE_FILES="$(wildcard tb/models/*.sv) $(BURST_SOURCES) checks/four_state_tb.sv" \
	  SCAN_ADDED_FLOPS=$$(wc -l < $(POWER_REGISTERS_ADDED))

power-handoff: $(POWER_FINAL_DB)
	$(MAKE) handoff $(POWER_VIEWS)
	$(MAKE) -k handoff-checks $(POWER_VIEWS)

# FROZEN EXCEPTIONS
# The configuration names each removed cell and resized leaf buffer of the
# stage's list of changes. make power-frozen writes them in; the check stops
# a sign-off run whose list is stale.
POWER_CHANGES := $(POWER)/route/changes.tsv
POWER_CONFIG := signoff/$(TOP)_power.toml

power-frozen: $(POWER_ROUTE_DB)
	python3 flow/power_frozen.py $(POWER_CHANGES) $(POWER_CONFIG)

power-frozen-check: $(POWER_ROUTE_DB)
	python3 flow/power_frozen.py $(POWER_CHANGES) $(POWER_CONFIG) --check

power-frozen-fails: $(POWER_ROUTE_DB)
	@mkdir -p $(POWER)/fails
	sed -f tests/cases/power_frozen_stale.sed $(POWER_CONFIG) > $(POWER)/fails/stale.toml
	$(call expect_failure,python3 flow/power_frozen.py $(POWER_CHANGES) $(POWER)/fails/stale.toml --check \
	  > $(POWER)/fails/stale.log 2>&1,$(POWER)/fails/stale.log,^FAIL the exceptions in)

# SIGN-OFF OF THE ECO
# The whole run, both proofs, the own checks, the views, the glitch power of
# the ECO's database and the power reports of its sign-off run.
POWER_AFTER = POWER_REPORT_DB=$(POWER_FINAL_DB) POWER_REPORT_SIGNOFF=$(BUILD)/signoff/$(TOP)_power \
  POWER_REPORT_CONFIG=$(POWER_CONFIG) POWER_REPORT_DIR=$(POWER)/report

power-signoff: $(POWER_FINAL_DEF) $(POWER_FINAL_GDS)
	$(MAKE) power-frozen-check
	$(MAKE) power-frozen-fails
	signoff run $(POWER_CONFIG) -j $(NUM_CORES)
	$(MAKE) power-equiv
	$(MAKE) power-equiv-release
	$(MAKE) power-checks
	$(MAKE) power-handoff
	$(MAKE) glitch GLITCH_DB=$(POWER_FINAL_DB) GLITCH_DIR=$(POWER)/glitch
	$(MAKE) power-report $(POWER_AFTER)

# TIMING MODELS AGAINST RELEASE 1.2
power-model-diff: $(BURST)/handoff/$(TOP).lef
	@for view in func_slow func_fast shift_slow shift_fast; do \
	  echo "$$view:"; \
	  python3 checks/liberty_diff.py $(BURST)/handoff/$(TOP)_$$view.lib $(POWER)/handoff/$(TOP)_$$view.lib || exit 1; \
	done

# LAYOUT PICTURE
power-layout-image: $(POWER_FINAL_DEF)
	$(PYTHON_EXE) flow/layout_image.py $(POWER_FINAL_DEF) $(POWER)/layout.png
	convert $(POWER)/layout.png -resize 600x runs/layout.png
