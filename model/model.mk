# RUMUR MODELS
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODEL_CFLAGS := -std=c11 -O2 -mcx16
RUMUR ?= rumur

MODEL_PROTOCOL := model/lock_protocol.m
MODEL_PIPELINE := model/slice_pipeline.m

# PROTOCOL CHECKS
MODEL_protocol_SOURCE := $(MODEL_PROTOCOL)
MODEL_protocol_EXPECT := pass

MODEL_protocol_reacquire_SOURCE := $(MODEL_PROTOCOL)
MODEL_protocol_reacquire_EDIT := -e 's/^  REACQUIRE: false;/  REACQUIRE: true;/' \
                           -e 's/^  CHECK_PROGRESS: true;/  CHECK_PROGRESS: false;/'
MODEL_protocol_reacquire_RUMUR := --deadlock-detection off
MODEL_protocol_reacquire_EXPECT := pass

MODEL_protocol_self_wait_SOURCE := $(MODEL_PROTOCOL)
MODEL_protocol_self_wait_EDIT := -e 's/^  REACQUIRE: false;/  REACQUIRE: true;/'
MODEL_protocol_self_wait_EXPECT := deadlock

MODEL_protocol_merged_keys_SOURCE := $(MODEL_PROTOCOL)
MODEL_protocol_merged_keys_EDIT := -e 's/^  REACQUIRE: false;/  REACQUIRE: true;/' \
                             -e 's/^  CHECK_PROGRESS: true;/  CHECK_PROGRESS: false;/' \
                             -e 's/^  MERGE_COMMIT_KEYS: false;/  MERGE_COMMIT_KEYS: true;/'
MODEL_protocol_merged_keys_RUMUR := --deadlock-detection off
MODEL_protocol_merged_keys_EXPECT := invariant "no holder is left once every transaction has ended" failed

MODEL_protocol_stale_freed_row_SOURCE := $(MODEL_PROTOCOL)
MODEL_protocol_stale_freed_row_EDIT := -e 's/^  DROP_STALE_FREED_ROW: true;/  DROP_STALE_FREED_ROW: false;/'
MODEL_protocol_stale_freed_row_EXPECT := invariant "an exclusive holder is the only holder" failed

MODEL_protocol_no_reserve_SOURCE := $(MODEL_PROTOCOL)
MODEL_protocol_no_reserve_EDIT := -e 's/^  RESERVE: 1;/  RESERVE: 0;/' \
                            -e 's/^  CONTEXT_COUNT: 3;/  CONTEXT_COUNT: 2;/'
MODEL_protocol_no_reserve_EXPECT := deadlock

# PIPELINE CHECKS
MODEL_pipeline_SOURCE := $(MODEL_PIPELINE)
MODEL_pipeline_EXPECT := pass

MODEL_pipeline_progress_SOURCE := $(MODEL_PIPELINE)
MODEL_pipeline_progress_EDIT := -e 's/^  CONTEXT_COUNT: 4;/  CONTEXT_COUNT: 3;/' \
                                -e 's/^  FULL_COUNT: 2; /  FULL_COUNT: 3; /' \
                                -e 's/^  CHECK_PROGRESS: false;/  CHECK_PROGRESS: true;/'
MODEL_pipeline_progress_EXPECT := pass

MODEL_pipeline_no_link_bypass_SOURCE := $(MODEL_PIPELINE)
MODEL_pipeline_no_link_bypass_EDIT := -e 's/^  LINK_WINDOW: 3;/  LINK_WINDOW: 0;/'
MODEL_pipeline_no_link_bypass_EXPECT := invariant "a quiet slice holds the queues of the sequential reference" failed

MODEL_pipeline_no_freed_fifo_SOURCE := $(MODEL_PIPELINE)
MODEL_pipeline_no_freed_fifo_EDIT := -e 's/^  FREED_FIFO: true;/  FREED_FIFO: false;/'
MODEL_pipeline_no_freed_fifo_EXPECT := invariant "a waiter granted by the reference is on its way to a grant" failed

MODEL_pipeline_stall_at_decision_SOURCE := $(MODEL_PIPELINE)
MODEL_pipeline_stall_at_decision_EDIT := -e 's/^  ISSUE_STALL: true;/  ISSUE_STALL: false;/'
MODEL_pipeline_stall_at_decision_EXPECT := an acquire is granted that the reference queues

MODEL_pipeline_no_word_bypass_SOURCE := $(MODEL_PIPELINE)
MODEL_pipeline_no_word_bypass_EDIT := -e 's/^  WORD_BYPASS: true;/  WORD_BYPASS: false;/'
MODEL_pipeline_no_word_bypass_EXPECT := a dequeue grants a waiter word that was never written

MODEL_pipeline_read_in_free_slot_SOURCE := $(MODEL_PIPELINE)
MODEL_pipeline_read_in_free_slot_EDIT := -e 's/^  READ_TAKES_SLOT: true; /  READ_TAKES_SLOT: false;/'
MODEL_pipeline_read_in_free_slot_EXPECT := invariant "a waiter granted by the reference is on its way to a grant" failed

MODEL_pipeline_shallow_freed_fifo_SOURCE := $(MODEL_PIPELINE)
MODEL_pipeline_shallow_freed_fifo_EDIT := -e 's/^  FREED_DEPTH: 2;/  FREED_DEPTH: 1;/'
MODEL_pipeline_shallow_freed_fifo_EXPECT := freed-row FIFO overflow

MODEL_CHECKS := protocol protocol_reacquire protocol_self_wait protocol_merged_keys \
                protocol_stale_freed_row protocol_no_reserve \
                pipeline pipeline_progress pipeline_no_link_bypass pipeline_no_freed_fifo \
                pipeline_stall_at_decision pipeline_no_word_bypass pipeline_read_in_free_slot \
                pipeline_shallow_freed_fifo

# PROBES
# Cases that the models must reach, and sizes or options beyond the regular runs.
define model_protocol_reach
MODEL_protocol_reach_$(1)_SOURCE := $(MODEL_PROTOCOL)
MODEL_protocol_reach_$(1)_EDIT := -e 's/^  REACH: 0;/  REACH: $(1);/' \
                            -e 's/^  REACQUIRE: false;/  REACQUIRE: true;/' \
                            -e 's/^  CHECK_PROGRESS: true;/  CHECK_PROGRESS: false;/'
MODEL_protocol_reach_$(1)_RUMUR := --deadlock-detection off
MODEL_protocol_reach_$(1)_EXPECT := reached $(1):
endef
$(foreach n,1 2 3 4 5 6,$(eval $(call model_protocol_reach,$(n))))

define model_pipeline_reach
MODEL_pipeline_reach_$(1)_SOURCE := $(MODEL_PIPELINE)
MODEL_pipeline_reach_$(1)_EDIT := -e 's/^  REACH: 0;/  REACH: $(1);/'
MODEL_pipeline_reach_$(1)_EXPECT := reached $(1):
endef
$(foreach n,1 2 3 4 5 6 7,$(eval $(call model_pipeline_reach,$(n))))

MODEL_pipeline_link_window_2_SOURCE := $(MODEL_PIPELINE)
MODEL_pipeline_link_window_2_EDIT := -e 's/^  LINK_WINDOW: 3;/  LINK_WINDOW: 2;/'
MODEL_pipeline_link_window_2_EXPECT := invariant "a quiet slice holds the queues of the sequential reference" failed

MODEL_pipeline_link_window_1_SOURCE := $(MODEL_PIPELINE)
MODEL_pipeline_link_window_1_EDIT := -e 's/^  LINK_WINDOW: 3;/  LINK_WINDOW: 1;/'
MODEL_pipeline_link_window_1_EXPECT := invariant "a quiet slice holds the queues of the sequential reference" failed

MODEL_pipeline_row_config_SOURCE := $(MODEL_PIPELINE)
MODEL_pipeline_row_config_EDIT := -e 's/^  CONTEXT_COUNT: 4;/  CONTEXT_COUNT: 2;/' \
                            -e 's/^  ROW_CONFIG: false;/  ROW_CONFIG: true;/'
MODEL_pipeline_row_config_EXPECT := pass

MODEL_pipeline_shallow_hold_in_flight_SOURCE := $(MODEL_PIPELINE)
MODEL_pipeline_shallow_hold_in_flight_EDIT := -e 's/^  FREED_DEPTH: 2;/  FREED_DEPTH: 1;/' \
                                       -e 's/^  RELEASE_HOLD_IN_FLIGHT: false;/  RELEASE_HOLD_IN_FLIGHT: true;/'
MODEL_pipeline_shallow_hold_in_flight_EXPECT := pass

MODEL_pipeline_stale_freed_row_SOURCE := $(MODEL_PIPELINE)
MODEL_pipeline_stale_freed_row_EDIT := -e 's/^  STALE_FREED_ROW_ERROR: false;/  STALE_FREED_ROW_ERROR: true; /'
MODEL_pipeline_stale_freed_row_EXPECT := pass

MODEL_pipeline_free_choice_SOURCE := $(MODEL_PIPELINE)
MODEL_pipeline_free_choice_EDIT := -e 's/^  CONTEXT_COUNT: 4;/  CONTEXT_COUNT: 3;/' \
                             -e 's/^  FREE_CHOICE: false;/  FREE_CHOICE: true;/'
MODEL_pipeline_free_choice_EXPECT := pass

MODEL_PROBES := $(foreach n,1 2 3 4 5 6,protocol_reach_$(n)) \
                $(foreach n,1 2 3 4 5 6 7,pipeline_reach_$(n)) \
                pipeline_link_window_2 pipeline_link_window_1 pipeline_shallow_hold_in_flight \
                pipeline_stale_freed_row \
                pipeline_row_config pipeline_free_choice

# BUILD AND RUN
# An expected failure runs on one thread, so that its search order, and with it
# the first property to fail and its trace, is the same on every run.
# A check passes only on the verifier's own "No error found", and an expected
# failure only on its exit status together with the named property, so a crash,
# a time-out or a missing tool counts as a failure.
define model_check
$(MODEL_BUILD)/$(1).m: $$(MODEL_$(1)_SOURCE) $(lastword $(MAKEFILE_LIST))
	@mkdir -p $(MODEL_BUILD)
	sed -e '' $$(MODEL_$(1)_EDIT) $$< > $$@
	@if [ -n "$$(strip $$(MODEL_$(1)_EDIT))" ] && cmp -s $$< $$@; then echo "$(1): edit did not apply"; rm -f $$@; exit 1; fi

$(MODEL_BUILD)/$(1).c: $(MODEL_BUILD)/$(1).m
	@command -v $(RUMUR) > /dev/null || { echo "$(RUMUR) not found, install the Debian package rumur"; exit 1; }
	$(RUMUR) --quiet --threads $$(if $$(filter pass,$$(MODEL_$(1)_EXPECT)),$(MODEL_THREADS),1) $$(MODEL_$(1)_RUMUR) --output $$@ $$<

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).c
	$(CC) $(MODEL_CFLAGS) -o $$@ $$< -lpthread

$(MODEL_BUILD)/$(1).verdict: $(MODEL_BUILD)/$(1)
	@start=$$$$(date +%s); \
	status=0; timeout $(MODEL_TIMEOUT) ./$$< > $(MODEL_BUILD)/$(1).log 2>&1 || status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' $(MODEL_BUILD)/$(1).log | tail -n 1); \
	if [ '$$(MODEL_$(1)_EXPECT)' = pass ]; then \
	  if [ $$$$status -eq 0 ] && grep -q 'No error found' $(MODEL_BUILD)/$(1).log; then verdict=pass; else verdict=FAIL; fi; \
	else \
	  if [ $$$$status -ne 0 ] && [ $$$$status -ne 124 ] && grep -qF '$$(MODEL_$(1)_EXPECT)' $(MODEL_BUILD)/$(1).log; then verdict='fails as expected'; else verdict=FAIL; fi; \
	fi; \
	if [ $$$$status -eq 124 ]; then verdict='FAIL (time-out)'; fi; \
	printf '%-32s %-18s %10s states %5s s\n' $(1) "$$$$verdict" "$$$${states:-none}" $$$$seconds | tee $$@
endef
$(foreach c,$(MODEL_CHECKS) $(MODEL_PROBES),$(eval $(call model_check,$(c))))

.PHONY: model model-probes
model: $(foreach c,$(MODEL_CHECKS),$(MODEL_BUILD)/$(c).verdict)
	@echo
	@cat $^
	@! grep -q FAIL $^

model-probes: $(foreach c,$(MODEL_PROBES),$(MODEL_BUILD)/$(c).verdict)
	@echo
	@cat $^
	@! grep -q FAIL $^

.PHONY: $(foreach c,$(MODEL_CHECKS) $(MODEL_PROBES),$(MODEL_BUILD)/$(c).verdict)
