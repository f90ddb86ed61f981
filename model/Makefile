# ----------------------------------------------------------------------------
# Makefile  Builds and runs the protocol models
# ----------------------------------------------------------------------------

BUILD       ?= ../build/model
THREADS     ?= 3
BUG_THREADS ?= 1
LIMIT       ?= 300
RUMUR       ?= rumur
CC          ?= cc
CFLAGS      ?= -O2 -mcx16

MODELS      := messages pipeline pipeline-one-way
BUGS        := messages-BUG_NO_VICTIM_WAKE \
               messages-BUG_FREE_BEFORE_B \
               messages-BUG_EARLY_FILL \
               messages-BUG_REPLAY_KEEPS_PLACE \
               pipeline-BUG_NO_DRAIN \
               pipeline-BUG_LATE_BUFFER_LOAD \
               pipeline-BUG_NO_VICTIM_EXCLUSION \
               pipeline-BUG_NO_CANCEL \
               pipeline-BUG_UNDRAINED_FILL

.PHONY: all bugs clean
.SECONDARY:

all: $(MODELS:%=run-%)

bugs: $(BUGS:%=run-bug-%)

$(BUILD):
	mkdir -p $@

# ------------------------------------------------------------ verifiers
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --output $@ $<

# With one way the only registration fills the set, so the victim takes the
# spurious wake. Two atomics keep the run within the limit.
$(BUILD)/pipeline-one-way.m: pipeline.m | $(BUILD)
	sed -e 's/^\(  WAYS *:\) 2;/\1 1;/' -e 's/^\(  MAX_ATOMICS *:\) 3;/\1 2;/' $< > $@
	grep -q '^  WAYS *: 1;' $@
	grep -q '^  MAX_ATOMICS *: 2;' $@

$(BUILD)/pipeline-one-way.c: $(BUILD)/pipeline-one-way.m
	$(RUMUR) --quiet --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/bug-messages-%.m: messages.m | $(BUILD)
	sed 's/^\(  $* *:\) false;/\1 true;/' $< > $@
	grep -q '^  $* *: true;' $@

$(BUILD)/bug-pipeline-%.m: pipeline.m | $(BUILD)
	sed 's/^\(  $* *:\) false;/\1 true;/' $< > $@
	grep -q '^  $* *: true;' $@

# One thread keeps the search breadth-first, so a counterexample is a shortest one.
$(BUILD)/bug-%.c: $(BUILD)/bug-%.m
	$(RUMUR) --quiet --threads $(BUG_THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# ------------------------------------------------------------ runs
# A run passes only when the verifier exits 0 within the limit and says so.
run-%: $(BUILD)/%
	@echo "model $*: running, limit $(LIMIT) s"
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	echo "model $*: $$(grep -h 'states, ' $(BUILD)/$*.log | sed 's/^[[:space:]]*//'), wall $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 124 ]; then echo "model $*: FAIL, time limit"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  sed -n '/error trace for the error/{n;n;p;}' $(BUILD)/$*.log; \
	  echo "model $*: FAIL, see $(BUILD)/$*.log"; exit 1; fi; \
	echo "model $*: PASS"

# A broken variant passes only when it ends with a counterexample.
run-bug-%: $(BUILD)/bug-%
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/bug-$*.log 2>&1; status=$$?; \
	steps=$$(grep -c '^Rule .* fired' $(BUILD)/bug-$*.log); \
	reason=$$(sed -n '/error trace for the error/{n;n;p;}' $(BUILD)/bug-$*.log | sed 's/^[[:space:]]*//'); \
	if [ $$status -eq 124 ]; then echo "variant $*: FAIL, time limit"; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -q 'error(s) found' $(BUILD)/bug-$*.log; then \
	  echo "variant $*: FAIL, no counterexample"; exit 1; fi; \
	echo "variant $*: counterexample of $$steps steps in $$(( $$(date +%s) - start )) s: $$reason"

clean:
	rm -rf $(BUILD)
