include tools/tools.mk
include tools/equiv.mk

BUILD ?= build
NUM_CORES ?= 4
export NUM_CORES

TOP := choiseul_pds
ifeq ($(origin SOURCES),undefined)
SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
# The functional constraints, which the stage scripts read from the
# environment. Release 2.0 builds with its own (speed/fast.mk).
DESIGN_SDC ?= constraints/func.sdc
export DESIGN_SDC
# The flow's settings. Release 2.0 adds a file of its own to them, which its
# stages then also count among their inputs.
FLOW_CONFIG ?= flow/config.mk
FLOW_CONFIG_MORE ?=
SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN_DB := $(BUILD)/floorplan/$(TOP).odb
PLACE_DB := $(BUILD)/place/$(TOP).odb
PLACE_DEF := $(BUILD)/place/$(TOP).def
PNR_RESULTS := $(BUILD)/pnr/results/asap7/$(TOP)/base
PNR_LOGS := $(BUILD)/pnr/logs/asap7/$(TOP)/base
PNR_REPORTS := $(BUILD)/pnr/reports/asap7/$(TOP)/base

# Cells barred from layout. The platform sets its own list after the design's
# settings, so this one is passed on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*

FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  BUILD_DIR=$(abspath $(BUILD)) OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)'

.PHONY: all synth floorplan place place-timing port-timing pin-table cts route eco final handoff signoff feed-points layout-image model bench \
  check-floorplan check-floorplan-fails ci-place equiv early clean FORCE
all: place

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates: its
# stamp is rewritten only when the hash of those files and settings differs.
# The hash is written to a file of the shell's own, so that two makes side by
# side (make signoff's steps) can judge the same stamp.
define content_stamp
	@mkdir -p $(@D)
	@new=$@.new.$$$$; { echo '$(2)'; sha256sum $(1); } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@F): inputs changed"; fi
endef

# SYNTHESIS
# Synthesis reads the functional constraints without their fanout limit.
# Its buffer trees, built without placement, cost 35 ps of setup at global
# route, and the layout's repair meets the limit by placement instead.
SYNTH_SDC_DROP := ^set_max_fanout

synth: $(SYNTH_NETLIST)

$(BUILD)/stamps/synth: FORCE
	$(call content_stamp,$(SOURCES) $(DESIGN_SDC) tools/synth.tcl tools/tools.mk,$(NUM_CORES) $(SYNTH_SDC_DROP))

$(SYNTH_NETLIST): $(BUILD)/stamps/synth
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	grep -v '$(SYNTH_SDC_DROP)' $(DESIGN_SDC) > $(BUILD)/synth/$(TOP).sdc
	$(call synth_run,$(BUILD)/synth,$(BUILD)/synth/$(TOP).sdc,$(SOURCES)) > $(BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-046" $(BUILD)/synth/synth.log

# FLOORPLAN
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(DESIGN_SDC) flow/config.mk $(FLOW_CONFIG_MORE) flow/outline.tcl flow/scan_enable.tcl \
  flow/scan_swap.tcl flow/pins.tcl flow/pins.csv flow/floorplan.tcl flow/pdn.tcl

floorplan: $(FLOORPLAN_DB)

$(BUILD)/stamps/floorplan: FORCE | $(SYNTH_NETLIST)
	$(call content_stamp,$(FLOORPLAN_INPUTS),$(DONT_USE) $(NUM_CORES))

$(FLOORPLAN_DB): $(BUILD)/stamps/floorplan
	rm -rf $(BUILD)/pnr $(BUILD)/floorplan
	$(FLOW) do-yosys do-1_synth do-floorplan
	mkdir -p $(@D) && cp $(PNR_RESULTS)/2_floorplan.odb $@

# PLACEMENT
# Global placement, scan stitching, repair of the design rules, detailed
# placement, then timing repair at both corners.
PLACE_INPUTS := $(FLOORPLAN_DB) flow/config.mk $(FLOW_CONFIG_MORE) flow/wire_rc.tcl flow/scan_stitch.tcl

place: $(PLACE_DB) $(PLACE_DEF)

$(BUILD)/stamps/place: FORCE | $(FLOORPLAN_DB)
	$(call content_stamp,$(PLACE_INPUTS),$(DONT_USE) $(NUM_CORES))

$(PLACE_DB): $(BUILD)/stamps/place
	rm -rf $(BUILD)/place
	$(FLOW) do-place do-3_6_place_repair_timing
	mkdir -p $(@D) && cp $(PNR_RESULTS)/3_6_place_repair_timing.odb $@

$(PLACE_DEF): $(PLACE_DB)
	DATABASE=$< DEF=$@ $(call layout_run,flow/write_def.tcl) > $(BUILD)/place/write_def.log 2>&1

# Slow-corner setup and hold of the placed design, with failing endpoints by unit.
place-timing: $(PLACE_DB)
	@mkdir -p $(BUILD)/checks
	DATABASE=$(PLACE_DB) $(call layout_run,flow/report_timing.tcl) > $(BUILD)/checks/place_timing.txt 2>&1
	grep -A40 "^worst slack max" $(BUILD)/checks/place_timing.txt | grep -v "^ *$$" | head -8

# Setup and hold at each edge's port registers, on placement estimates and on
# global routes, of the build in PORT_BUILD (by default this one; it is only
# read, never rebuilt).
PORT_BUILD ?= $(BUILD)
PORT_RESULTS = $(PORT_BUILD)/pnr/results/asap7/$(TOP)/base
port-timing:
	@mkdir -p $(BUILD)/checks
	@DATABASE=$(PORT_BUILD)/place/$(TOP).odb SDC=$(DESIGN_SDC) STAGE=place \
	  $(call layout_run,flow/port_timing.tcl) > $(BUILD)/checks/port_timing_place.log 2>&1 \
	  || { tail -5 $(BUILD)/checks/port_timing_place.log; exit 1; }
	@sed -n '/^half-perimeter/,$$p' $(BUILD)/checks/port_timing_place.log
	@DATABASE=$(PORT_RESULTS)/5_1_grt.odb SDC=$(PORT_RESULTS)/5_1_grt.sdc STAGE=global_route \
	  $(call layout_run,flow/port_timing.tcl) > $(BUILD)/checks/port_timing_grt.log 2>&1 \
	  || { tail -5 $(BUILD)/checks/port_timing_grt.log; exit 1; }
	@grep -h "Total wirelength" $(BUILD)/checks/port_timing_grt.log | sed 's/.*Total/global route: total/'
	@sed -n '/^edge/,$$p' $(BUILD)/checks/port_timing_grt.log

# CLOCK TREE
# The placed database goes into the flow's results under the name its tree
# step reads.
CTS_DB := $(BUILD)/cts/$(TOP).odb
CTS_INPUTS := $(PLACE_DB) $(DESIGN_SDC) flow/config.mk $(FLOW_CONFIG_MORE) flow/wire_rc.tcl flow/cts.tcl flow/cts_finish.tcl flow/scan_enable.tcl tools/tools.mk

cts: $(CTS_DB)

$(BUILD)/stamps/cts: FORCE | $(PLACE_DB)
	$(call content_stamp,$(CTS_INPUTS),$(DONT_USE) $(NUM_CORES))

$(CTS_DB): $(BUILD)/stamps/cts
	rm -rf $(BUILD)/cts
	cp $(PLACE_DB) $(PNR_RESULTS)/3_place.odb
	$(FLOW) do-cts
	mkdir -p $(@D) && cp $(PNR_RESULTS)/4_cts.odb $@ && cp $(PNR_RESULTS)/4_cts.sdc $(@D)/$(TOP).sdc

# ROUTING
# Global routing, its repair and its judgement, then detailed routing and
# filler cells. A global route with overflow or with setup or hold past the
# floors in flow/global_route_judge.tcl stops here, before detailed routing.
ROUTE_DB := $(BUILD)/route/$(TOP).odb
ROUTE_INPUTS := $(CTS_DB) flow/config.mk $(FLOW_CONFIG_MORE) flow/wire_rc.tcl flow/global_route.tcl flow/global_route_judge.tcl

route: $(ROUTE_DB)

$(BUILD)/stamps/route: FORCE | $(CTS_DB)
	$(call content_stamp,$(ROUTE_INPUTS),$(DONT_USE) $(NUM_CORES))

$(ROUTE_DB): $(BUILD)/stamps/route
	rm -rf $(BUILD)/route
	cp $(CTS_DB) $(PNR_RESULTS)/4_cts.odb && cp $(BUILD)/cts/$(TOP).sdc $(PNR_RESULTS)/4_cts.sdc
	$(FLOW) do-route
	mkdir -p $(@D) && cp $(PNR_RESULTS)/5_route.odb $@ && cp $(PNR_RESULTS)/5_route.sdc $(@D)/$(TOP).sdc
	cp $(PNR_REPORTS)/5_1_grt_judge.txt $(PNR_REPORTS)/5_route_drc.rpt $(@D)/

# ECO
# Timing on extracted wires at both corners, and a repair round on the routed
# design where it misses.
ECO_DB := $(BUILD)/eco/$(TOP).odb
ECO_INPUTS := $(ROUTE_DB) $(DESIGN_SDC) flow/eco.tcl flow/wire_rc.tcl flow/config.mk $(FLOW_CONFIG_MORE)

eco: $(ECO_DB)

$(BUILD)/stamps/eco: FORCE | $(ROUTE_DB)
	$(call content_stamp,$(ECO_INPUTS),$(NUM_CORES))

$(ECO_DB): $(BUILD)/stamps/eco
	rm -rf $(BUILD)/eco && mkdir -p $(@D)
	DATABASE=$(ROUTE_DB) OUTPUT=$@ REPORT_DIR=$(@D) $(call layout_run,flow/eco.tcl) > $(@D)/eco.log 2>&1 \
	  || { tail -20 $(@D)/eco.log; exit 1; }
	grep "^ECO" $(@D)/eco.log

# FINAL DATABASE, DEF AND GDS
# The database, its DEF and netlist are written before any extraction. The
# GDS is streamed from that DEF in the flow's results, where the layer
# table finds its LEF files, with the cells' layouts as instances.
FINAL_DB := $(BUILD)/final/$(TOP).odb
FINAL_DEF := $(BUILD)/final/$(TOP).def
FINAL_GDS := $(BUILD)/final/$(TOP).gds
FINAL_INPUTS := $(ECO_DB) flow/final.tcl

final: $(FINAL_DEF) $(FINAL_GDS)

$(BUILD)/stamps/final: FORCE | $(ECO_DB)
	$(call content_stamp,$(FINAL_INPUTS),$(NUM_CORES))

$(FINAL_DB): $(BUILD)/stamps/final
	rm -rf $(BUILD)/final && mkdir -p $(@D)
	DATABASE=$(ECO_DB) OUTPUT=$@ DEF=$(FINAL_DEF) NETLIST=$(@D)/$(TOP).v $(call layout_run,flow/final.tcl) \
	  > $(@D)/final.log 2>&1 || { tail -20 $(@D)/final.log; exit 1; }
	cp $(FINAL_DEF) $(PNR_RESULTS)/6_final.def
	$(FLOW) do-gds
	cp $(PNR_RESULTS)/6_final.gds $(FINAL_GDS)

$(FINAL_DEF) $(FINAL_GDS): $(FINAL_DB)

# HAND-OFF VIEWS
# GDS, abstract, netlist, parasitics, the constraints of each mode as the
# final layout reads them, and a timing model for each mode and corner. Each
# model is written in a session of its own, from constraints without the input
# driving cell, so that neither the other corner nor the driver is counted
# into it. The functional models carry no arc to the forwarded clock, which
# goes to the top as an SDC fragment for each corner instead. The shift
# models carry it as an arc from clk.
# The views of another final database (a functional ECO) come from the same
# rules with these names set on the command line.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_DB ?= $(FINAL_DB)
HANDOFF_GDS ?= $(FINAL_GDS)
HANDOFF_NETLIST ?= $(BUILD)/final/$(TOP).v
HANDOFF_STAMP ?= $(BUILD)/stamps/handoff
HANDOFF_INPUTS := $(HANDOFF_DB) $(DESIGN_SDC) constraints/shift.sdc flow/handoff.tcl

handoff: $(HANDOFF)/$(TOP).lef

$(HANDOFF_STAMP): FORCE | $(HANDOFF_DB)
	$(call content_stamp,$(HANDOFF_INPUTS),$(NUM_CORES))

# $(call handoff_view,VIEW,LOG,SETTINGS)
handoff_view = DATABASE=$(HANDOFF_DB) VIEW=$(1) OUT_DIR=$(HANDOFF) SPEF=$(HANDOFF)/$(TOP).spef $(3) \
  $(call layout_run,flow/handoff.tcl) > $(HANDOFF)/$(2).log 2>&1 || { tail -20 $(HANDOFF)/$(2).log; exit 1; }

$(HANDOFF)/$(TOP).lef: $(HANDOFF_STAMP)
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	cp $(HANDOFF_GDS) $(HANDOFF_NETLIST) $(HANDOFF)/
	$(call handoff_view,spef,spef)
	grep -v set_driving_cell $(DESIGN_SDC) > $(HANDOFF)/views_func.sdc
	grep -v set_driving_cell constraints/shift.sdc > $(HANDOFF)/views_shift.sdc
	$(call handoff_view,liberty,liberty_func_slow,MODE=func CORNER=slow SDC=$(HANDOFF)/views_func.sdc)
	$(call handoff_view,liberty,liberty_func_fast,MODE=func CORNER=fast SDC=$(HANDOFF)/views_func.sdc)
	$(call handoff_view,liberty,liberty_shift_slow,MODE=shift CORNER=slow SDC=$(HANDOFF)/views_shift.sdc)
	$(call handoff_view,liberty,liberty_shift_fast,MODE=shift CORNER=fast SDC=$(HANDOFF)/views_shift.sdc)
	rm $(HANDOFF)/views_func.sdc $(HANDOFF)/views_shift.sdc
	$(call handoff_view,clocks,clocks_func_slow,MODE=func CORNER=slow SDC=$(DESIGN_SDC))
	$(call handoff_view,clocks,clocks_func_fast,MODE=func CORNER=fast SDC=$(DESIGN_SDC))
	$(call handoff_view,sdc,sdc_func,MODE=func CORNER=slow SDC=constraints/func.sdc)
	$(call handoff_view,sdc,sdc_shift,MODE=shift CORNER=slow SDC=constraints/shift.sdc)
	$(call handoff_view,abstract,abstract)
	ls $(HANDOFF)

# SIGN-OFF
# make signoff rebuilds releases 1.1 to 3.0 and runs, for each, the whole
# sign-off run of its configuration, its proofs, own checks and hand-off
# views with their checks. Its steps are the builds (1.1; the burst ECO on
# it, 1.2; the power ECO on that, 1.3; the 1 GHz grade from the patched
# copy, 2.0; the spare islands on that, 2.1; and the command window copy
# with its islands, 3.0) and the sign-off steps, each after its build, 2.0's
# also after 1.3's build and 3.0's also after 2.0's, whose final DEFs their
# frozen checks read, and the comparison of 3.0's timing models with 2.1's
# after both sign-off steps. make signoff-1x runs only the steps of releases
# 1.1 to 1.3. Up to SIGNOFF_JOBS steps run side by side, each step's own
# makes one job at a time, and a step that fails stops only the steps after
# it. A whole run at -j 4 holds 11 to 16 GB and peaks near 23 GB in its
# frozen check, a build under 3 GB, so two steps side by side fit the 47 GB
# machine of record and three whole runs did not. Each step writes its log
# under build/signoff_steps and prints its verdict lines.
SIGNOFF_JOBS ?= 2
SIGNOFF_STEPS := $(BUILD)/signoff_steps
# $(call signoff_step,NAME,TARGETS)
signoff_step = @mkdir -p $(SIGNOFF_STEPS); echo "step $(1): started $$(date +%T)"; \
  if $(MAKE) -j1 --no-print-directory $(2) > $(SIGNOFF_STEPS)/$(1).log 2>&1; then \
    grep -h "^SIGNOFF\|EQUIVALENT\|^FAIL" $(SIGNOFF_STEPS)/$(1).log; echo "step $(1): done $$(date +%T)"; \
  else tail -40 $(SIGNOFF_STEPS)/$(1).log; echo "step $(1): FAILED $$(date +%T)"; exit 1; fi

.PHONY: signoff signoff-1x release-signoff step-build-1.1 step-copy step-build-1.2 step-build-1.3 step-build-2.0 \
  step-build-2.1 step-build-3.0 step-signoff-1.1 step-signoff-1.2 step-signoff-1.3 step-signoff-2.0 step-signoff-2.1 \
  step-signoff-3.0 step-model-diff-3.0
signoff:
	$(MAKE) -k -j $(SIGNOFF_JOBS) --no-print-directory step-signoff-3.0 step-signoff-2.1 step-signoff-2.0 \
	  step-signoff-1.1 step-signoff-1.2 step-signoff-1.3 step-model-diff-3.0

signoff-1x:
	$(MAKE) -k -j $(SIGNOFF_JOBS) --no-print-directory step-build-1.3 step-signoff-1.1 step-signoff-1.2 \
	  step-signoff-1.3

step-build-1.1:
	$(call signoff_step,build-1.1,final)
step-copy:
	$(call signoff_step,copy,burst-copy)
step-build-1.2: step-build-1.1 step-copy
	$(call signoff_step,build-1.2,burst)
step-build-1.3: step-build-1.2
	$(call signoff_step,build-1.3,power)
step-build-2.0: step-copy
	$(call signoff_step,build-2.0,fast)
step-build-2.1: step-build-2.0
	$(call signoff_step,build-2.1,spare)
step-build-3.0: step-copy
	$(call signoff_step,build-3.0,window window-design)
step-signoff-1.1: step-build-1.1
	$(call signoff_step,signoff-1.1,release-signoff)
step-signoff-1.2: step-build-1.2
	$(call signoff_step,signoff-1.2,burst-signoff)
step-signoff-1.3: step-build-1.3
	$(call signoff_step,signoff-1.3,power-signoff)
step-signoff-2.0: step-build-2.0 step-build-1.3
	$(call signoff_step,signoff-2.0,fast-signoff)
step-signoff-2.1: step-build-2.1
	$(call signoff_step,signoff-2.1,spare-signoff)
step-signoff-3.0: step-build-3.0 step-build-2.0
	$(call signoff_step,signoff-3.0,window-signoff)
step-model-diff-3.0: step-signoff-2.1 step-signoff-3.0
	$(call signoff_step,model-diff-3.0,window-model-diff)

# Release 1.1's part: the whole run on its final DEF and GDS, the own checks
# and the hand-off views of its final database.
release-signoff: $(FINAL_DEF) $(FINAL_GDS)
	signoff run signoff/$(TOP).toml -j $(NUM_CORES)
	$(MAKE) checks CHECK_DB=$(FINAL_DB)
	$(MAKE) handoff
	$(MAKE) -k handoff-checks

# PIN TABLE
# flow/pins.csv from the abstract of a release, named by PIN_LEF and
# described by PIN_SOURCE. The table of release 1.1 came from the LEF of
# release 1.0 (commit bda818e, make handoff).
pin-table:
	@test -n "$(PIN_LEF)" -a -n "$(PIN_SOURCE)" || { echo "give PIN_LEF and PIN_SOURCE"; exit 1; }
	python3 flow/pin_table.py $(PIN_LEF) --source "$(PIN_SOURCE)" --output flow/pins.csv

# FEED POINTS
# The [power] sources of the sign-off configuration, from the final layout's
# M9 straps. Their output replaces that table when the grid changes.
feed-points: $(FINAL_DB)
	DATABASE=$(FINAL_DB) $(call layout_run,flow/feed_points.tcl) | sed -n '/^sources/,/^]/p'

# LAYOUT PICTURE
# The picture is drawn by KLayout's Python module from the final DEF: cells
# coloured by unit, macros named, and the nets under the clock trunk rule.
PYTHON_EXE ?= python3
layout-image: $(FINAL_DEF)
	$(PYTHON_EXE) flow/layout_image.py $(FINAL_DEF) $(BUILD)/layout.png
	convert $(BUILD)/layout.png -resize 600x runs/layout.png

# CHECKS
# The placed design held to the floorplan, the pin table and the scan rules,
# and the same check shown to fail on a placement with a turned macro and a
# pin moved to the wrong edge.
check-floorplan: $(PLACE_DB)
	DATABASE=$(PLACE_DB) $(call layout_run,flow/check_floorplan.tcl)

check-floorplan-fails: $(PLACE_DB)
	@mkdir -p $(BUILD)/checks
	DATABASE=$(PLACE_DB) EDIT=tests/cases/floorplan_faults.tcl \
	  $(call layout_run,flow/check_floorplan.tcl) > $(BUILD)/checks/floorplan_faults.log 2>&1; \
	  status=$$?; cat $(BUILD)/checks/floorplan_faults.log | grep "^FAIL"; \
	  test $$status -ne 0 \
	    && grep -q "pins of u_tcp_state.u_ram_hi.u_macro face the core edge" $(BUILD)/checks/floorplan_faults.log \
	    && grep -q "ack_valid is on the north edge" $(BUILD)/checks/floorplan_faults.log \
	    && grep -q "pin table: ack_valid is on M4 at" $(BUILD)/checks/floorplan_faults.log \
	    && grep -q "scan: chain 0 begins at the divider u_clk_rst.div_q" $(BUILD)/checks/floorplan_faults.log

# Placement held to its constraints: no unconstrained endpoint, no constraint
# that matches nothing, legal macros and connected supplies.
ci-place: $(PLACE_DB)
	DATABASE=$(PLACE_DB) MODE=func REPORT_DIR=$(BUILD)/checks $(call layout_run,flow/check_place.tcl)
	DATABASE=$(PLACE_DB) MODE=shift REPORT_DIR=$(BUILD)/checks $(call layout_run,flow/check_place.tcl)

equiv: $(PLACE_DB)
	$(call equiv_run,$(PLACE_DB),$(BUILD)/equiv,$(SOURCES))

early: $(PLACE_DEF)
	signoff run signoff/$(TOP).toml --early $(PLACE_DEF)

# OTHER LEVELS
model:
	$(MAKE) -C model

bench:
	$(MAKE) -C tb

clean:
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/floorplan $(BUILD)/place $(BUILD)/stamps $(BUILD)/checks $(BUILD)/equiv \
	  $(BUILD)/cts $(BUILD)/route $(BUILD)/eco $(BUILD)/final $(BUILD)/handoff $(BUILD)/clock_report \
	  $(BUILD)/wire_rc $(BUILD)/wire_estimate

include checks/checks.mk
include checks/power.mk
include checks/handoff.mk
include checks/wire.mk
include checks/glitch.mk
include checks/spare.mk
include eco/burst.mk
include eco/power.mk
include speed/fast.mk
include eco/spare.mk
include eco/spare_trial.mk
include window/window.mk
