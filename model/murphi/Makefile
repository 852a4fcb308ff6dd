# =============================================================================
# Makefile : run the Murphi protocol models
# =============================================================================

RUMUR   ?= rumur
CC      ?= cc
CFLAGS  ?= -O2 -mcx16
THREADS ?= 4
TIMEOUT ?= 300
BUILD   ?= ../../build/murphi

# Models that must pass
PASSING = votes votes_three_lanes votes_lower_stall_threshold \
          bank_pipeline bank_pipeline_undefined_read

# Variants that must fail with the given error
FAILING = bank_pipeline_no_w2 bank_pipeline_history_on_write \
          votes_no_stall votes_late_stall votes_next_frame_early \
          votes_four_peaks_awaited

votes.source                             = rpd_votes.m
votes.edit                               =

votes_three_lanes.source                 = rpd_votes.m
votes_three_lanes.edit                   = -e 's/^\(  LANES *\): 2;/\1: 3;/' \
                                           -e 's/^\(  CANDIDATES *\): 2;/\1: 3;/' \
                                           -e 's/^\(  SAMPLES *\): 3;/\1: 2;/' \
                                           -e 's/^\(  REPLAY_DEPTH *\): 2;/\1: 3;/'

votes_lower_stall_threshold.source       = rpd_votes.m
votes_lower_stall_threshold.edit         = -e 's/^\(  STALL_FREE *\): LANES;/\1: LANES - 1;/'

bank_pipeline.source                     = rpd_bank_pipeline.m
bank_pipeline.edit                       =

bank_pipeline_undefined_read.source      = rpd_bank_pipeline.m
bank_pipeline_undefined_read.edit        = -e 's/^\(  COLLIDED_READ *\): 0;/\1: 1;/'

bank_pipeline_no_w2.source               = rpd_bank_pipeline.m
bank_pipeline_no_w2.edit                 = -e 's/^\(  WITH_W2 *\): true; /\1: false;/'
bank_pipeline_no_w2.expect               = invariant "every vote counted once" failed

bank_pipeline_history_on_write.source    = rpd_bank_pipeline.m
bank_pipeline_history_on_write.edit      = -e 's/^\(  HISTORY_SHIFT *\): 0;/\1: 1;/'
bank_pipeline_history_on_write.expect    = read of undefined value

votes_no_stall.source                    = rpd_votes.m
votes_no_stall.edit                      = -e 's/^\(  STALL_FREE *\): LANES;/\1: 0;    /'
votes_no_stall.expect                    = replay queue overflow

votes_late_stall.source                  = rpd_votes.m
votes_late_stall.edit                    = -e 's/^\(  LANES *\): 2;/\1: 3;/' \
                                           -e 's/^\(  CANDIDATES *\): 2;/\1: 3;/' \
                                           -e 's/^\(  SAMPLES *\): 3;/\1: 2;/' \
                                           -e 's/^\(  REPLAY_DEPTH *\): 2;/\1: 3;/' \
                                           -e 's/^\(  STALL_LATE *\): false;/\1: true; /'
votes_late_stall.expect                  = replay queue overflow

votes_next_frame_early.source            = rpd_votes.m
votes_next_frame_early.edit              = -e 's/^\(  HOLD_NEXT_FRAME *\): true; /\1: false;/'
votes_next_frame_early.expect            = vote of the next frame counted in the current frame

votes_four_peaks_awaited.source          = rpd_votes.m
votes_four_peaks_awaited.edit            = -e 's/^\(  PEAKS_AWAITED *\): 1;/\1: 4;/'
votes_four_peaks_awaited.expect          = deadlock

.PHONY: all failing clean
.SECONDEXPANSION:
.SECONDARY:

all: $(PASSING:%=$(BUILD)/%.pass)

failing: $(FAILING:%=$(BUILD)/%.fail)

# Variant source; every edit must change exactly one line
$(BUILD)/%.m: $$($$*.source)
	@mkdir -p $(BUILD)
	sed -e '' $($*.edit) $< > $@
	@changed=$$(diff $< $@ | grep -c '^>'); \
	if [ $$changed -ne $(words $(filter -e,$($*.edit))) ]; then \
	    echo "$*: $$changed lines changed by $(words $(filter -e,$($*.edit))) edits"; rm -f $@; exit 1; fi

# Failing variants run on one thread, so their traces are the shortest.
$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(if $($*.expect),1,$(THREADS)) --output $@ $< > $@.messages 2>&1 \
	    || { cat $@.messages; rm -f $@; exit 1; }
	@! grep -q "warning" $@.messages || { cat $@.messages; rm -f $@; exit 1; }

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/%.log: $(BUILD)/%.verifier
	timeout $(TIMEOUT) $< > $@ 2>&1; status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: time-out after $(TIMEOUT) s"; exit 1; fi; true

# An empty state space is a failure too.
$(BUILD)/%.pass: $(BUILD)/%.log
	@grep -q "No error found" $< || { echo "$*: FAIL (see $<)"; exit 1; }
	@! grep -q "^[[:space:]]*0 states" $< || { echo "$*: FAIL, no state explored"; exit 1; }
	@grep "states, " $< | tail -1 | sed 's/^[[:space:]]*/$*: PASS, /' | tee $@

$(BUILD)/%.fail: $(BUILD)/%.log
	@grep -qF -e '$($*.expect)' $< || { echo "$*: did not fail as expected (see $<)"; exit 1; }
	@echo '$*: failed as expected: $($*.expect)' | tee $@

clean:
	rm -rf $(BUILD)
