include tools/tools.mk

BUILD ?= build
NUM_CORES ?= 4
export NUM_CORES

TOP := choiseul_pds
ifeq ($(origin SOURCES),undefined)
SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
DESIGN_SDC := constraints/func.sdc
SYNTH_NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN_DB := $(BUILD)/floorplan/$(TOP).odb
PLACE_DB := $(BUILD)/place/$(TOP).odb
PLACE_DEF := $(BUILD)/place/$(TOP).def
PNR_RESULTS := $(BUILD)/pnr/results/asap7/$(TOP)/base
PNR_LOGS := $(BUILD)/pnr/logs/asap7/$(TOP)/base

# Cells barred from layout. The platform sets its own list after the design's
# settings, so this one is passed on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN*

FLOW := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  BUILD_DIR=$(abspath $(BUILD)) OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(NUM_CORES) 'DONT_USE_CELLS=$(DONT_USE)'

.PHONY: all synth floorplan place place-timing model bench check-floorplan check-floorplan-fails ci-place equiv early \
  clean FORCE
all: place

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates: its
# stamp is rewritten only when the hash of those files and settings differs.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(BUILD)/stamps/synth: FORCE
	$(call content_stamp,$(SOURCES) $(DESIGN_SDC) tools/synth.tcl tools/tools.mk,$(NUM_CORES))

$(SYNTH_NETLIST): $(BUILD)/stamps/synth
	rm -rf $(BUILD)/synth && mkdir -p $(BUILD)/synth
	$(call synth_run,$(BUILD)/synth,$(DESIGN_SDC),$(SOURCES)) > $(BUILD)/synth/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/synth/synth.log; exit 1; }
	grep -h "FLOW-040\|FLOW-046" $(BUILD)/synth/synth.log

# FLOORPLAN
FLOORPLAN_INPUTS := $(SYNTH_NETLIST) $(DESIGN_SDC) flow/config.mk flow/outline.tcl flow/scan_enable.tcl \
  flow/scan_swap.tcl flow/pins.tcl flow/floorplan.tcl flow/pdn.tcl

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
PLACE_INPUTS := $(FLOORPLAN_DB) flow/config.mk flow/scan_stitch.tcl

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

# CHECKS
# The placed design held to the floorplan and scan rules, and the same check
# shown to fail on a placement with a turned macro and a pin on the wrong edge.
check-floorplan: $(PLACE_DB)
	DATABASE=$(PLACE_DB) $(call layout_run,flow/check_floorplan.tcl)

check-floorplan-fails: $(PLACE_DB)
	@mkdir -p $(BUILD)/checks
	DATABASE=$(PLACE_DB) EDIT=tests/cases/floorplan_faults.tcl \
	  $(call layout_run,flow/check_floorplan.tcl) > $(BUILD)/checks/floorplan_faults.log 2>&1; \
	  status=$$?; cat $(BUILD)/checks/floorplan_faults.log | grep "^FAIL"; \
	  test $$status -ne 0 \
	    && grep -q "pins of u_tcp_state.u_ram_hi.u_macro face the core edge" $(BUILD)/checks/floorplan_faults.log \
	    && grep -q "ack_valid is on the north edge" $(BUILD)/checks/floorplan_faults.log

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
	rm -rf $(BUILD)/synth $(BUILD)/pnr $(BUILD)/floorplan $(BUILD)/place $(BUILD)/stamps $(BUILD)/checks $(BUILD)/equiv

include checks/checks.mk
