# Murphi model runs

BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
THREADS ?= 2
LIMIT ?= 300

MODELS := meta_protocol lookup_pipeline

# Each variant breaks one rule of a model, which must then fail with the message given
VARIANTS := plan_allocation plan_replay strobe tag_first pipeline_credit \
            protocol_credit line_twice fill_lost hold_replays

plan_allocation_MODEL := lookup_pipeline
plan_allocation_EDIT := s/StageThreeRecheck: true;/StageThreeRecheck: false;/
plan_allocation_EXPECT := invariant "one miss register per line" failed

plan_replay_MODEL := lookup_pipeline
plan_replay_EDIT := s/ReplayAtTagWrite: true;/ReplayAtTagWrite: false;/
plan_replay_EXPECT := requests still outstanding after the drain limit

strobe_MODEL := lookup_pipeline
strobe_EDIT := s/StrobeClosesEntry: true;/StrobeClosesEntry: false;/
strobe_EXPECT := waiter joined after the start strobe

tag_first_MODEL := lookup_pipeline
tag_first_EDIT := s/TagAfterRows: true;/TagAfterRows: false;/
tag_first_EXPECT := hit returned rows of another line

pipeline_credit_MODEL := lookup_pipeline
pipeline_credit_EDIT := s/ReplayDepth - replayCount > StageCount()/ReplayDepth - replayCount >= StageCount()/
pipeline_credit_EXPECT := replay queue overflow

protocol_credit_MODEL := meta_protocol
protocol_credit_EDIT := s/!intakeValid & replayCount < ReplayDepth/!intakeValid/
protocol_credit_EXPECT := replay queue overflow

line_twice_MODEL := meta_protocol
line_twice_EDIT := /rule "metadata line leaves"/,/^  end;/{/^    \(scoreboard\[e\].valid :=\|undefine scoreboard\)/d}
line_twice_EXPECT := line return for a miss register without a read in flight

fill_lost_MODEL := meta_protocol
fill_lost_EDIT := /case Okay:/,/case Unavail:/{/fillStep := FillInvalidate;/d}
fill_lost_EXPECT := liveness property "every request answered" violated

hold_replays_MODEL := lookup_pipeline
hold_replays_EDIT := s/HoldForReplays: true;/HoldForReplays: false;/
hold_replays_EXPECT := invariant "a replay in stage 1 keeps its register" failed

RUMURFLAGS := --threads $(THREADS) --pack-state off --deadlock-detection stuck

.PHONY: all variants clean
.SECONDEXPANSION:
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass)

variants: $(VARIANTS:%=$(BUILD)/variant_%.fail)

$(BUILD):
	mkdir -p $@

# Generate, compile and run
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

$(BUILD)/%.pass: $(BUILD)/%.bin
	@echo "model $*: running, limit $(LIMIT) s"
	@status=0; timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	grep -E '[0-9]+ states, ' $(BUILD)/$*.log; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$*.log; then \
	  grep -A3 'error trace for the error' $(BUILD)/$*.log; \
	  echo "model $*: FAIL (exit $$status, log $(BUILD)/$*.log)"; exit 1; \
	fi
	@echo "model $*: pass"
	@touch $@

# Variants are edited copies of a model
$(BUILD)/variant_%.m: $$($$*_MODEL).m Makefile | $(BUILD)
	sed '$($*_EDIT)' $< > $@
	@if cmp -s $@ $<; then echo "variant $*: edit matched nothing"; exit 1; fi

$(BUILD)/variant_%.fail: $(BUILD)/variant_%.bin
	@echo 'variant $*: expecting $($*_EXPECT)'
	@status=0; timeout $(LIMIT) $< > $(BUILD)/variant_$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -qF '$($*_EXPECT)' $(BUILD)/variant_$*.log; then \
	  echo "variant $*: not caught (exit $$status, log $(BUILD)/variant_$*.log)"; exit 1; \
	fi
	@echo "variant $*: caught after $$(grep -c '^Rule' $(BUILD)/variant_$*.log) steps"
	@touch $@

clean:
	rm -rf $(BUILD)
