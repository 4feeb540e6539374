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

fast: fast-final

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
