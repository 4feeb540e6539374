# TRIAL METAL-ONLY CHANGE ON RELEASE 2.1
# A spare NAND2 and a spare flop of the segmenter's island are wired into the
# D path of one boundary register (flow/spare_trial.tcl), under
# build/spare/trial. It records what a change in the metal layers costs in
# routing, timing and sign-off, and is no release: the function differs from
# release 2.1's.
SPARE_TRIAL := $(SPARE)/trial
SPARE_TRIAL_DB := $(SPARE_TRIAL)/final/$(TOP).odb
SPARE_TRIAL_DEF := $(SPARE_TRIAL)/final/$(TOP).def
SPARE_TRIAL_GDS := $(SPARE_TRIAL)/final/$(TOP).gds
SPARE_TRIAL_NETLIST := $(SPARE_TRIAL)/final/$(TOP).v
SPARE_TRIAL_RESULTS := $(BUILD)/pnr/results/asap7/$(TOP)/spare_trial
SPARE_TRIAL_CONFIG := signoff/$(TOP)_spare_trial.toml
SPARE_TRIAL_GDS_VARIABLES = $(filter-out FLOW_VARIANT=spare,$(SPARE_GDS_VARIABLES)) FLOW_VARIANT=spare_trial
# Its D comes from the enable mux (an AO332), and it lies 3.4 um from the
# centre of the segmenter's island (i04).
SPARE_TRIAL_REGISTER := u_segmenter.standby_bound[3]$$_SDFFE_PP0P_
SPARE_TRIAL_CHECKS := frozen,slack,electrical,clocks,routing,drc

.PHONY: spare-trial spare-trial-signoff

spare-trial: $(SPARE_TRIAL_DB)

$(SPARE_TRIAL_DB): $(SPARE_FINAL_DB) flow/spare_trial.tcl $(SPARE_TABLE) $(SPARE_TARGETS)
	rm -rf $(SPARE_TRIAL) && mkdir -p $(@D)
	DATABASE=$(SPARE_FINAL_DB) REGISTER='$(SPARE_TRIAL_REGISTER)' TABLE=$(SPARE_TABLE) TARGETS=$(SPARE_TARGETS) \
	  DESIGN_SDC=$(FAST_SDC) REPORT_DIR=$(SPARE_TRIAL) OUTPUT=$@.new DEF=$(SPARE_TRIAL_DEF) NETLIST=$(SPARE_TRIAL_NETLIST) \
	  $(call layout_run,flow/spare_trial.tcl) > $(SPARE_TRIAL)/trial.log 2>&1 || { tail -20 $(SPARE_TRIAL)/trial.log; exit 1; }
	grep "^TRIAL" $(SPARE_TRIAL)/trial.log
	mkdir -p $(SPARE_TRIAL_RESULTS) $(BUILD)/pnr/logs/asap7/$(TOP)/spare_trial && cp $(SPARE_TRIAL_DEF) $(SPARE_TRIAL_RESULTS)/6_final.def
	$(FLOW) $(SPARE_TRIAL_GDS_VARIABLES) do-gds
	cp $(SPARE_TRIAL_RESULTS)/6_final.gds $(SPARE_TRIAL_GDS)
	mv $@.new $@

$(SPARE_TRIAL_DEF) $(SPARE_TRIAL_GDS) $(SPARE_TRIAL_NETLIST): $(SPARE_TRIAL_DB)

# SIGN-OFF
# The function changed, so the proofs (equiv, rtl) are left out. So are the
# goals, because the locked ones need figures of the bench and of the
# placement check. The setup floor is read from setup_slack_ns in the figures.
spare-trial-signoff: $(SPARE_TRIAL_DB)
	signoff run $(SPARE_TRIAL_CONFIG) --only $(SPARE_TRIAL_CHECKS) -j $(NUM_CORES)
