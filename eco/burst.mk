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

include eco/burst/bench.mk eco/burst/long_case.mk
