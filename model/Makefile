RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= $(abspath ../build/model)

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --pack-state off --max-errors 1

MODELS := messages messages_one_beat tcp_pipeline

# VARIANTS
# name, model, switch set to true, text the error trace must contain
VARIANTS := \
  naive_walk_end,messages,NAIVE_WALK_END,descriptor@in@flight \
  rtx_accepts_allocated,messages,RTX_ACCEPTS_ALLOCATED,retransmit@reads@from@a@slot \
  write_after_link,messages,WRITE_AFTER_LINK,before@its@own@write \
  rtx_same_session,messages,RTX_SAME_SESSION,another@session \
  naive_abort_progress,messages,NAIVE_ABORT_PROGRESS,progress@word@is@zero \
  naive_abort_turn,messages,NAIVE_ABORT_TURN,no@turn \
  naive_abort_release,messages,NAIVE_ABORT_RELEASE,occupancy@counters \
  naive_abort_free,messages,NAIVE_ABORT_FREE,is@in@exactly@its@session \
  naive_abort_reads,messages,NAIVE_ABORT_READS,from@a@slot@its@task@still@holds \
  naive_walk_pass,messages,NAIVE_WALK_PASS,more@than@one@pass \
  borrow_between_beats,messages,BORROW_BETWEEN_BEATS,its@beat@0@did@not@name \
  abort_closes_port,messages,ABORT_CLOSES_PORT,every@task@completes@and@every@abort@ends \
  judge_at_beat_0,messages,JUDGE_AT_BEAT_0,after@its@slot@was@released \
  visible_before_row,messages,VISIBLE_BEFORE_ROW,slot@read@before@its \
  drop_writes_row,messages,DROP_WRITES_ROW,PDU@carries@its@own \
  no_row_forward,messages,NO_ROW_FORWARD,changes@the@E@of@another@task \
  pipeline_naive_walk_end,tcp_pipeline,NAIVE_WALK_END,descriptor@in@flight \
  write_back_cycle_5,tcp_pipeline,WRITE_BACK_CYCLE_5,read@and@a@write \
  pipeline_naive_abort_free,tcp_pipeline,NAIVE_ABORT_FREE,is@in@exactly@its@session

.PHONY: all check variants clean FORCE
.SECONDARY:

all: check

check: $(MODELS:%=$(BUILD)/%.log)

# BUILD
$(BUILD)/%.c: %.m
	@mkdir -p $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# Release 2.x's one-beat task port, which also keeps loss in the model.
$(BUILD)/messages_one_beat.m: messages.m
	@mkdir -p $(BUILD)
	sed "s/^\(  ONE_BEAT: *\)false;/\1true;/" $< > $@
	grep -q "^  ONE_BEAT: *true;" $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# RUN
# A model passes only when the verifier ends by itself and reports no error.
$(BUILD)/%.log: $(BUILD)/%.bin FORCE
	@echo "checking $* (limit $(TIME_LIMIT) s)"
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< > $@ 2>&1; rc=$$?; \
	echo "wall time $$(( $$(date +%s) - start )) s" >> $@; \
	grep -E "states, .* rules fired|error|wall time" $@ | grep -v "explored in"; \
	if [ $$rc -eq 124 ]; then echo "$*: FAIL, past $(TIME_LIMIT) s"; exit 1; fi; \
	if [ $$rc -ne 0 ] || ! grep -q "No error found" $@; then \
	  echo "$*: FAIL, trace in $@"; exit 1; fi; \
	echo "$*: PASS"

# Each variant must stop on an error with its own message, and not on a
# timeout or on a switch that is no longer in the model.
variants:
	@mkdir -p $(BUILD)/variants
	@failed=0; \
	for spec in $(VARIANTS); do \
	  name=$$(echo $$spec | cut -d, -f1); \
	  model=$$(echo $$spec | cut -d, -f2); \
	  switch=$$(echo $$spec | cut -d, -f3); \
	  expect=$$(echo $$spec | cut -d, -f4 | tr @ ' '); \
	  base=$(BUILD)/variants/$$name; \
	  sed "s/^\(  $$switch: *\)false;/\1true;/" $$model.m > $$base.m; \
	  if ! grep -q "^  $$switch: *true;" $$base.m; then \
	    echo "$$name: FAIL, no switch $$switch in $$model.m"; failed=1; continue; fi; \
	  if ! $(RUMUR) $(RUMUR_FLAGS) --quiet --output $$base.c $$base.m \
	     || ! $(CC) $(CFLAGS) -o $$base.bin $$base.c -lpthread; then \
	    echo "$$name: FAIL, build"; failed=1; continue; fi; \
	  timeout $(TIME_LIMIT) $$base.bin > $$base.log 2>&1; rc=$$?; \
	  if [ $$rc -ne 0 ] && [ $$rc -ne 124 ] && grep -q "$$expect" $$base.log; then \
	    echo "$$name: fails as expected, trace in $$base.log"; \
	  else \
	    echo "$$name: FAIL, exit $$rc without an error on '$$expect'"; failed=1; fi; \
	done; \
	exit $$failed

clean:
	rm -rf $(BUILD)
