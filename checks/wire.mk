# WIRE VALUES
# The values of flow/wire_rc.tcl are fitted to the extraction of a routed
# design. make wire-rc measures the routed database and writes a new fit
# beside the build, with its difference to the values in use. Adopting it
# changes every stage from placement on, so it is copied by hand.
.PHONY: wire-rc check-wire-rc check-wire-rc-fails wire-estimate

WIRE_RC := flow/wire_rc.tcl
WIRE_RC_DIR = $(BUILD)/wire_rc
WIRE_RC_DB ?= $(ROUTE_DB)
WIRE_RC_RUN ?= $(shell git rev-parse --short HEAD)
# Nets whose estimates and extraction make wire-rc lists one by one.
WIRE_RC_NETS ?=

$(WIRE_RC_DIR)/extracted.spef: $(WIRE_RC_DB) $(WIRE_RC)
	rm -rf $(WIRE_RC_DIR) && mkdir -p $(WIRE_RC_DIR)
	DATABASE=$(WIRE_RC_DB) OUT_DIR=$(WIRE_RC_DIR) $(call layout_run,flow/wire_rc_measure.tcl) \
	  > $(WIRE_RC_DIR)/measure.log 2>&1 || { tail -20 $(WIRE_RC_DIR)/measure.log; exit 1; }

wire-rc: $(WIRE_RC_DIR)/extracted.spef
	$(PYTHON_EXE) flow/wire_rc_fit.py $(WIRE_RC_DIR) --run $(WIRE_RC_RUN) --output $(WIRE_RC_DIR)/wire_rc.tcl \
	  --nets $(WIRE_RC_NETS)
	diff $(WIRE_RC) $(WIRE_RC_DIR)/wire_rc.tcl || true

# Every value in use within 10 % of a fit to the routed design, and the
# same check shown to fail with the platform's M2 resistance put back.
check-wire-rc: $(WIRE_RC_DIR)/extracted.spef
	@mkdir -p $(CHECKS_DIR)
	@$(PYTHON_EXE) flow/wire_rc_fit.py $(WIRE_RC_DIR) --check $(WIRE_RC) > $(CHECKS_DIR)/wire_rc.log 2>&1; \
	  status=$$?; grep -e "%" -e "^PASS" -e "^FAIL" $(CHECKS_DIR)/wire_rc.log; test $$status -eq 0

WIRE_RC_CASE = $(CHECKS_DIR)/wire_rc_fails/wire_rc.tcl

check-wire-rc-fails: $(WIRE_RC_DIR)/extracted.spef tests/cases/wire_rc_platform_m2.sed
	@rm -rf $(dir $(WIRE_RC_CASE)) && mkdir -p $(dir $(WIRE_RC_CASE))
	@sed -f tests/cases/wire_rc_platform_m2.sed $(WIRE_RC) > $(WIRE_RC_CASE)
	@! cmp -s $(WIRE_RC) $(WIRE_RC_CASE) || { echo "tests/cases/wire_rc_platform_m2.sed no longer changes $(WIRE_RC)"; exit 1; }
	$(call expect_failure,$(PYTHON_EXE) flow/wire_rc_fit.py $(WIRE_RC_DIR) --check $(WIRE_RC_CASE) \
	  > $(CHECKS_DIR)/wire_rc_fails.log 2>&1,$(CHECKS_DIR)/wire_rc_fails.log,^FAIL M2 resistance)

# WIRE ESTIMATE
# The twenty worst hold and setup endpoints of the routed design on
# extracted wires, timed again at each stage that estimates its wires, the
# wire delay of every load of a long net under each estimate, and the hold
# buffers that each stage added. The routed session picks the endpoints and
# loads, so it runs first.
WIRE_ESTIMATE_DIR ?= $(BUILD)/wire_estimate
ESTIMATE_RC ?= $(WIRE_RC)
ESTIMATE_PLACE_DB ?= $(PLACE_DB)
ESTIMATE_CTS_DB ?= $(CTS_DB)
ESTIMATE_GRT_DB ?= $(PNR_RESULTS)/5_1_grt.odb
ESTIMATE_ROUTE_DB ?= $(ROUTE_DB)
ESTIMATE_ECO_DB ?= $(ECO_DB)

# Loads whose wire delays are listed one by one.
ESTIMATE_PINS ?=

# $(call wire_estimate_run,STAGE,DATABASE)
wire_estimate_run = STAGE=$(1) DATABASE=$(2) OUT_DIR=$(WIRE_ESTIMATE_DIR) WIRE_RC=$(ESTIMATE_RC) PINS='$(ESTIMATE_PINS)' \
  $(call layout_run,checks/wire_estimate.tcl) > $(WIRE_ESTIMATE_DIR)/$(1).log 2>&1 \
  || { tail -20 $(WIRE_ESTIMATE_DIR)/$(1).log; exit 1; }; \
  ! grep "^FAIL" $(WIRE_ESTIMATE_DIR)/$(1).log

wire-estimate: $(ESTIMATE_ROUTE_DB) $(ESTIMATE_ECO_DB)
	rm -rf $(WIRE_ESTIMATE_DIR) && mkdir -p $(WIRE_ESTIMATE_DIR)
	@$(call wire_estimate_run,route,$(ESTIMATE_ROUTE_DB))
	@$(call wire_estimate_run,route_place,$(ESTIMATE_ROUTE_DB))
	@$(call wire_estimate_run,route_grt,$(ESTIMATE_ROUTE_DB))
	@$(call wire_estimate_run,place,$(ESTIMATE_PLACE_DB))
	@$(call wire_estimate_run,cts,$(ESTIMATE_CTS_DB))
	@$(call wire_estimate_run,grt,$(ESTIMATE_GRT_DB))
	@$(call wire_estimate_run,eco,$(ESTIMATE_ECO_DB))
	@$(call wire_estimate_run,tables,)
	@cat $(WIRE_ESTIMATE_DIR)/tables.txt
