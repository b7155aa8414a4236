# ============================================================================
# model.mk : protocol model checks of the reorder window
# ============================================================================

MODEL_DIR     := $(BUILD)/model
MODEL_NAMES   := window_messages commit_pipeline
MODEL_TIMEOUT := 300

# One checker thread each, so that run times stay comparable between machines
RUMUR_FLAGS   := --threads 1 --deadlock-detection stuck --colour off
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

.PHONY: model
.PRECIOUS: $(MODEL_DIR)/%.c $(MODEL_DIR)/%.checker
model: $(foreach name,$(MODEL_NAMES),$(MODEL_DIR)/$(name).log)

$(MODEL_DIR)/%.c: model/%.m
	@mkdir -p $(MODEL_DIR)
	rumur $(RUMUR_FLAGS) --output $@ $<

$(MODEL_DIR)/%.checker: $(MODEL_DIR)/%.c
	cc $(MODEL_CFLAGS) -o $@ $< -lpthread

# The log is written under a temporary name and kept only when the checker
# exits cleanly, reports no error and finishes inside the time limit.
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.checker
	@rm -f $@ $@.partial
	@start=$$(date +%s); \
	status=0; \
	timeout $(MODEL_TIMEOUT) $< > $@.partial 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, time-out after $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $@.partial; then \
	  grep -A 3 'error trace for' $@.partial | head -4; \
	  echo "$*: FAIL, see $@.partial"; exit 1; \
	fi; \
	states=$$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' $@.partial); \
	if [ -z "$$states" ]; then \
	  echo "$*: FAIL, no state count in $@.partial"; exit 1; \
	fi; \
	echo "$*: pass, $$(echo $$states | cut -d, -f1) in $$seconds s"; \
	mv $@.partial $@

# ============================================================================
# Counterexamples: each protective rule switched off in a copy of its model
# ============================================================================

# A case passes only when its checker fails with the expected message, so a
# rule that the models need is seen to be needed, and the checker is seen to
# fail on a faulty protocol.
COUNTER_DIR   := $(MODEL_DIR)/counterexamples
COUNTER_CASES := messages-no-sweep messages-no-reserve messages-short-reserve \
                 messages-copy-kept messages-close-keeps-window \
                 messages-close-at-lookup messages-error-no-learn \
                 pipeline-no-bypass pipeline-no-sweep pipeline-copy-kept \
                 pipeline-close-keeps-window pipeline-sweep-in-place \
                 pipeline-free-at-start pipeline-queue-no-wait

messages-no-sweep.model            := window_messages
messages-no-sweep.set              := HOLD_SWEEP=false
messages-no-sweep.fails            := windows do not drain

messages-no-reserve.model          := window_messages
messages-no-reserve.set            := RESERVE=0
messages-no-reserve.fails          := ingress waits for a block that only a sweep frees

messages-short-reserve.model       := window_messages
messages-short-reserve.set         := RESERVE=1
messages-short-reserve.fails       := ingress waits for a block that only a sweep frees

messages-copy-kept.model           := window_messages
messages-copy-kept.set             := DROP_COPIES=false
messages-copy-kept.fails           := windows do not drain

messages-close-keeps-window.model  := window_messages
messages-close-keeps-window.set    := CLOSE_SWEEPS=false
messages-close-keeps-window.fails  := invariant "every block has exactly one holder" failed

messages-close-at-lookup.model     := window_messages
messages-close-at-lookup.set       := CLOSE_QUEUED=false
messages-close-at-lookup.fails     := invariant "lookup and commit agree once requests drain" failed

messages-error-no-learn.model      := window_messages
messages-error-no-learn.set        := ERROR_LEARNS=false
messages-error-no-learn.fails      := invariant "lookup and commit agree once requests drain" failed

pipeline-no-bypass.model           := commit_pipeline
pipeline-no-bypass.set             := BYPASS=false
pipeline-no-bypass.fails           := read of undefined value in w.window

pipeline-no-sweep.model            := commit_pipeline
pipeline-no-sweep.set              := HOLD_SWEEP=false
pipeline-no-sweep.fails            := pipeline does not drain

pipeline-copy-kept.model           := commit_pipeline
pipeline-copy-kept.set             := DROP_COPIES=false
pipeline-copy-kept.fails           := invariant "every block has exactly one holder" failed

pipeline-close-keeps-window.model  := commit_pipeline
pipeline-close-keeps-window.set    := CLOSE_SWEEPS=false
pipeline-close-keeps-window.fails  := invariant "every block has exactly one holder" failed

pipeline-sweep-in-place.model      := commit_pipeline
pipeline-sweep-in-place.set        := SWEEP_QUEUED=false
pipeline-sweep-in-place.fails      := invariant "every block has exactly one holder" failed

pipeline-free-at-start.model       := commit_pipeline
pipeline-free-at-start.set         := FREE_ON_READ=false
pipeline-free-at-start.fails       := invariant "every block has exactly one holder" failed

# At the model's own bound the release queue holds as many chunks as the
# buffer has blocks, so it cannot overflow. The case therefore also takes the
# queue down to two entries, below the three blocks.
pipeline-queue-no-wait.model       := commit_pipeline
pipeline-queue-no-wait.set         := BATCH=0 QUEUE_DEPTH=2
pipeline-queue-no-wait.fails       := release queue overflow

.PHONY: model-counterexamples
.PRECIOUS: $(COUNTER_DIR)/%.m $(COUNTER_DIR)/%.c $(COUNTER_DIR)/%.checker
model-counterexamples: $(foreach case,$(COUNTER_CASES),$(COUNTER_DIR)/$(case).trace)

$(COUNTER_DIR)/%.m: model/window_messages.m model/commit_pipeline.m
	@mkdir -p $(COUNTER_DIR)
	@test -n "$($*.model)" || { echo "$*: no such counterexample case"; exit 1; }
	@cp model/$($*.model).m $@.partial
	@for setting in $($*.set); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name *:" $@.partial || { echo "$*: no constant $$name in $($*.model)"; exit 1; }; \
	  sed -i "s/^\(  $$name *:\).*/\1 $$value;/" $@.partial; \
	done
	@mv $@.partial $@

$(COUNTER_DIR)/%.c: $(COUNTER_DIR)/%.m
	@rumur $(RUMUR_FLAGS) --output $@ $< > $@.log 2>&1 || { cat $@.log; exit 1; }

$(COUNTER_DIR)/%.checker: $(COUNTER_DIR)/%.c
	@cc $(MODEL_CFLAGS) -o $@ $< -lpthread

$(COUNTER_DIR)/%.trace: $(COUNTER_DIR)/%.checker
	@rm -f $@ $@.partial
	@start=$$(date +%s); \
	status=0; \
	timeout $(MODEL_TIMEOUT) $< > $@.partial 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 124 ]; then \
	  echo "$*: FAIL, time-out after $(MODEL_TIMEOUT) s"; exit 1; \
	fi; \
	if [ $$status -eq 0 ] || grep -q 'No error found' $@.partial; then \
	  echo "$*: FAIL, no error found with $($*.set)"; exit 1; \
	fi; \
	found=$$(grep -A 2 'error trace for' $@.partial | sed -n 3p | sed 's/^[[:space:]]*//'); \
	case "$$found" in \
	  *'$($*.fails)'*) ;; \
	  *) echo "$*: FAIL, expected '$($*.fails)', got '$$found'"; exit 1 ;; \
	esac; \
	steps=$$(grep -c '^Rule ' $@.partial); \
	echo "$*: fails as expected with $($*.set), $$steps steps, $$seconds s"; \
	mv $@.partial $@
