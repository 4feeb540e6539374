# BURST LENGTH ECO: PATCHED COPY
# Release 1.2 bounds Data-In sequences by the session's burst length. Its
# model, RTL and testbench changes are patches on release 1.1, applied in
# this order to a copy under build/, so that rtl/ and tb/ keep rebuilding
# release 1.1. The copy's design file names the copy's sources.
BURST := $(BUILD)/burst
BURST_SRC := $(BURST)/src
BURST_PATCHES := eco/burst/model.patch eco/burst/rtl.patch eco/burst/bench.patch
BURST_DESIGN := $(BURST)/design.json

.PHONY: burst-copy burst-bench

burst-copy: $(BURST_DESIGN)

$(BUILD)/stamps/burst_copy: FORCE
	$(call content_stamp,$(SOURCES) $(wildcard tb/*.sv tb/models/*.sv) tb/Makefile design.json $(wildcard $(BURST_PATCHES)) eco/burst.mk,$(BURST_PATCHES))

$(BURST_DESIGN): $(BUILD)/stamps/burst_copy
	rm -rf $(BURST_SRC) && mkdir -p $(BURST_SRC)
	cp -r rtl tb design.json $(BURST_SRC)/
	for patch in $(BURST_PATCHES); do \
	  test -f $$patch || { echo "missing $$patch"; exit 1; }; \
	  patch -d $(BURST_SRC) -p1 --no-backup-if-mismatch --forward -s < $$patch || exit 1; \
	done
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); p = sys.argv[2] + "/"; \
	  d["files"] = [p + f for f in d["files"]]; d["bench"]["files"] = [p + f for f in d["bench"]["files"]]; \
	  d["model"] = p + d["model"]; json.dump(d, open(sys.argv[3], "w"), indent=2)' \
	  $(BURST_SRC)/design.json $(BURST_SRC) $@

# The bench runs of the patched copy, by the copy's own bench makefile.
burst-bench: $(BURST_DESIGN)
	$(MAKE) -C $(BURST_SRC)/tb BUILD=$(abspath $(BURST))/tb

# SYNTHESIS OF THE PATCHED COPY
# The project's synthesis of the patched RTL, which the ECO copies logic from
# and which the equivalence proof of the ECO takes as its reference.
BURST_SOURCES := $(addprefix $(BURST_SRC)/,$(SOURCES))
BURST_SYNTH := $(BURST)/synth/$(TOP).v

.PHONY: burst-synth burst-patch burst-judge burst burst-equiv burst-equiv-fails burst-checks burst-handoff burst-signoff \
  burst-model-diff burst-layout-image

burst-synth: $(BURST_SYNTH)

$(BUILD)/stamps/burst_synth: FORCE
	$(call content_stamp,$(SOURCES) $(wildcard $(BURST_PATCHES)) $(DESIGN_SDC) tools/synth.tcl tools/tools.mk,$(NUM_CORES) $(SYNTH_SDC_DROP))

$(BURST_SYNTH): $(BUILD)/stamps/burst_synth | $(BURST_DESIGN)
	rm -rf $(BURST)/synth && mkdir -p $(BURST)/synth
	grep -v '$(SYNTH_SDC_DROP)' $(DESIGN_SDC) > $(BURST)/synth/$(TOP).sdc
	$(call synth_run,$(BURST)/synth,$(BURST)/synth/$(TOP).sdc,$(BURST_SOURCES)) > $(BURST)/synth/synth.log 2>&1 \
	  || { tail -20 $(BURST)/synth/synth.log; exit 1; }

# PATCH
# The routed release's connectivity against the patched synthesis. Endpoints
# listed in eco/burst/force.txt get their whole cone copied.
PLATFORM_DIR_ASAP7 = $(FLOW_HOME)/platforms/asap7
BURST_LEFS = $(foreach lef,asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
  fakeram_256x128 fakeram_256x64,--lef $(PLATFORM_DIR_ASAP7)/lef/$(lef).lef)
BURST_LIBRARIES = $(foreach flavor,RVT LVT,asap7sc7p5t_AO_$(flavor)_SS_nldm_211120.lib.gz \
  asap7sc7p5t_INVBUF_$(flavor)_SS_nldm_220122.lib.gz asap7sc7p5t_OA_$(flavor)_SS_nldm_211120.lib.gz \
  asap7sc7p5t_SIMPLE_$(flavor)_SS_nldm_211120.lib.gz asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib) \
  asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
BURST_LIBERTY = $(foreach lib,$(BURST_LIBRARIES),--liberty $(PLATFORM_DIR_ASAP7)/lib/NLDM/$(lib))
BURST_PATCH := $(BURST)/patch/patch.tcl

burst-patch: $(BURST_PATCH)

$(BUILD)/stamps/burst_patch: FORCE | $(BURST_SYNTH) $(FINAL_DB)
	$(call content_stamp,$(BURST_SYNTH) $(BUILD)/final/$(TOP).v flow/functional_patch.py flow/dump_connectivity.tcl \
	  eco/burst/force.txt,)

$(BURST_PATCH): $(BUILD)/stamps/burst_patch
	rm -rf $(BURST)/patch && mkdir -p $(BURST)/patch
	DATABASE=$(FINAL_DB) OUTPUT=$(BURST)/patch/layout.tsv $(call layout_run,flow/dump_connectivity.tcl) \
	  > $(BURST)/patch/dump.log 2>&1 || { tail -5 $(BURST)/patch/dump.log; exit 1; }
	python3 flow/functional_patch.py --new $(BURST_SYNTH) --layout $(BURST)/patch/layout.tsv $(BURST_LEFS) $(BURST_LIBERTY) \
	  --prefix burst_ --scan-flop SDFHx1_ASAP7_75t_R --skip-port 'scan_out*' --force eco/burst/force.txt \
	  --tcl $@.new --summary $(BURST)/patch/summary.json
	mv $@.new $@

# ECO STAGE
# The patch on the routed database of release 1.1: its placement, routing,
# repair at global route and on extracted wires (flow/functional_eco.tcl),
# then the final database. burst-judge stops after the incremental global
# route and reports timing on its wires.
BURST_ROUTE_DB := $(BURST)/route/$(TOP).odb
BURST_FINAL_DB := $(BURST)/final/$(TOP).odb
BURST_FINAL_DEF := $(BURST)/final/$(TOP).def
BURST_FINAL_GDS := $(BURST)/final/$(TOP).gds
BURST_RESULTS := $(BUILD)/pnr/results/asap7/$(TOP)/burst

burst-judge: $(BURST_PATCH) $(FINAL_DB)
	rm -rf $(BURST)/judge && mkdir -p $(BURST)/judge
	DATABASE=$(FINAL_DB) PATCH=$(BURST_PATCH) REPORT_DIR=$(BURST)/judge OUTPUT=$(BURST)/judge/unused.odb JUDGE=1 \
	  $(call layout_run,flow/functional_eco.tcl) > $(BURST)/judge/judge.log 2>&1 || { tail -20 $(BURST)/judge/judge.log; exit 1; }
	grep "^BURST" $(BURST)/judge/judge.log | grep -v "^BURST register"

$(BUILD)/stamps/burst_route: FORCE | $(BURST_PATCH)
	$(call content_stamp,$(BURST_PATCH) $(BUILD)/final/$(TOP).v flow/functional_eco.tcl flow/wire_rc.tcl $(DESIGN_SDC),$(NUM_CORES) $(FUNCTIONAL_ECO_TOOL_ARGS))

$(BURST_ROUTE_DB): $(BUILD)/stamps/burst_route
	rm -rf $(BURST)/route && mkdir -p $(@D)
	DATABASE=$(FINAL_DB) PATCH=$(BURST_PATCH) REPORT_DIR=$(@D) OUTPUT=$@ $(call layout_run,flow/functional_eco.tcl) \
	  > $(@D)/route.log 2>&1 || { tail -20 $(@D)/route.log; exit 1; }
	grep "^BURST" $(@D)/route.log | grep -v "^BURST register"

# The GDS is streamed in the flow's results of its own variant, where the
# layer table finds the LEF files.
$(BURST_FINAL_DB): $(BURST_ROUTE_DB) flow/final.tcl
	rm -rf $(BURST)/final && mkdir -p $(@D)
	DATABASE=$< OUTPUT=$@.new DEF=$(BURST_FINAL_DEF) NETLIST=$(@D)/$(TOP).v $(call layout_run,flow/final.tcl) \
	  > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }
	mkdir -p $(BURST_RESULTS) $(BUILD)/pnr/logs/asap7/$(TOP)/burst && cp $(BURST_FINAL_DEF) $(BURST_RESULTS)/6_final.def
	$(FLOW) FLOW_VARIANT=burst do-gds
	cp $(BURST_RESULTS)/6_final.gds $(BURST_FINAL_GDS)
	mv $@.new $@

$(BURST_FINAL_DEF) $(BURST_FINAL_GDS): $(BURST_FINAL_DB)

burst: $(BURST_FINAL_DEF) $(BURST_FINAL_GDS)

# CHECKS OF THE ECO
# The ECO's netlist proved equal to the patched synthesis, the own checks on
# its database, and the hand-off views written from it and checked.
burst-equiv: $(BURST_FINAL_DB)
	tools/equiv_netlists.sh $(BURST_SYNTH) $(BURST)/final/$(TOP).v $(BURST)/equiv

# The same proof must fail for release 1.1's netlist, which lacks the change.
burst-equiv-fails: $(BURST_FINAL_DB)
	@if tools/equiv_netlists.sh $(BURST_SYNTH) $(BUILD)/final/$(TOP).v $(BURST)/equiv_fails > $(BURST)/equiv_fails.log 2>&1; \
	  then echo "release 1.1's netlist was proved equal to the patched synthesis"; exit 1; fi
	@echo "release 1.1's netlist is not proved equal: $$(grep -m 1 -o 'Verdict: [A-Z-]*' $(BURST)/equiv_fails/run.log)"

BURST_VIEWS = HANDOFF=$(BURST)/handoff HANDOFF_DB=$(BURST_FINAL_DB) HANDOFF_GDS=$(BURST_FINAL_GDS) \
  HANDOFF_NETLIST=$(BURST)/final/$(TOP).v HANDOFF_STAMP=$(BUILD)/stamps/burst_handoff CHECKS_DIR=$(BURST)/checks

# The four-state simulation runs on the patched RTL, and the scan chains may
# differ by the registers that the patch added, each stitched into the
# nearest chain.
burst-checks: $(BURST_FINAL_DB)
	$(MAKE) checks CHECK_DB=$(BURST_FINAL_DB) CHECKS_DIR=$(BURST)/checks \
	  FOUR_STATE_FILES="$(wildcard tb/models/*.sv) $(BURST_SOURCES) checks/four_state_tb.sv" \
	  SCAN_ADDED_FLOPS=$$(python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))["registers_added"]))' \
	    $(BURST)/patch/summary.json)

burst-handoff: $(BURST_FINAL_DB)
	$(MAKE) handoff $(BURST_VIEWS)
	$(MAKE) -k handoff-checks $(BURST_VIEWS)

burst-signoff: $(BURST_FINAL_DEF) $(BURST_FINAL_GDS)
	signoff run signoff/$(TOP)_burst.toml -j $(NUM_CORES)
	$(MAKE) burst-equiv
	$(MAKE) burst-checks
	$(MAKE) burst-handoff

# K = 0 COMPARISON AND LONG CASE
include eco/burst/bench.mk eco/burst/long_case.mk

# TIMING MODELS AGAINST RELEASE 1.1
# Each of the four models of the ECO's hand-off views against release 1.1's,
# arc by arc.
burst-model-diff: $(HANDOFF)/$(TOP).lef
	@for view in func_slow func_fast shift_slow shift_fast; do \
	  echo "$$view:"; \
	  python3 checks/liberty_diff.py $(HANDOFF)/$(TOP)_$$view.lib $(BURST)/handoff/$(TOP)_$$view.lib || exit 1; \
	done

# LAYOUT PICTURE
# runs/layout.png from the ECO's final DEF, the cells that the patch copied
# in olive.
burst-layout-image: $(BURST_FINAL_DEF)
	$(PYTHON_EXE) flow/layout_image.py $(BURST_FINAL_DEF) $(BURST)/layout.png
	convert $(BURST)/layout.png -resize 600x runs/layout.png
