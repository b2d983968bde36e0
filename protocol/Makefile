BUILD ?= ../build/model
THREADS ?= 4
LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -std=gnu11 -O2 -mcx16
RUMURFLAGS = --quiet --threads $(THREADS) --deadlock-detection stuck

MODELS = commit_messages commit_pipeline
BROKEN = check window register stale credit

# constants changed in each broken variant, and the failure it must show
check_model = commit_pipeline
check_set = COMPARE_CHECK=false
window_model = commit_pipeline
window_set = COMPARE_CHECK=false COMPARE_QUEUE=false COMPARE_REQUEST=false
register_model = commit_pipeline
register_set = COMPARE_REQUEST=false
stale_model = commit_messages
stale_set = STALE_READS=true
credit_model = commit_pipeline
credit_set = CREDIT_UNTIL_WRITE=false WRITE_DEPTH=1
order_failure = invariant "no write presented after the cycle that follows its snoop" failed
check_expect = $(order_failure)
window_expect = $(order_failure)
register_expect = $(order_failure)
stale_expect = $(order_failure)
credit_expect = write queue overflow

.PHONY: model model-broken clean
.SECONDARY:

model: $(MODELS:%=$(BUILD)/%.log)

model-broken: $(BROKEN:%=$(BUILD)/broken_%.log)

$(BUILD):
	mkdir -p $@

# passing models
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) $(RUMURFLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD)/commit_%.log: $(BUILD)/commit_%.bin
	@/usr/bin/time -f "wall %e s, %M kB" -o $@.time timeout $(LIMIT) $< > $@.run; \
	  status=$$?; cat $@.run $@.time > $@; rm -f $@.run $@.time; \
	  grep -E "states,|wall" $@ | sed 's/^\s*/commit_$*: /'; \
	  if [ $$status -ne 0 ]; then mv $@ $@.failed; echo "commit_$*: FAILED, see $@.failed"; exit 1; fi

# broken variants run on one thread so that the trace is a shortest one
$(BUILD)/broken_%.m: $(MODELS:%=%.m) | $(BUILD)
	@cp $($*_model).m $@.tmp
	@for pair in $($*_set); do \
	  name=$${pair%=*}; value=$${pair#*=}; \
	  sed -i "s/^  $$name: .*;/  $$name: $$value;/" $@.tmp; \
	  grep -q "^  $$name: $$value;" $@.tmp || exit 1; \
	done
	@mv $@.tmp $@

$(BUILD)/broken_%.c: $(BUILD)/broken_%.m
	$(RUMUR) $(RUMURFLAGS) --threads 1 --output $@ $<

$(BUILD)/broken_%.log: $(BUILD)/broken_%.bin
	@timeout $(LIMIT) $< > $@.run; status=$$?; mv $@.run $@; \
	  if [ $$status -eq 1 ] && grep -qF '$($*_expect)' $@; then \
	    echo "broken_$*: counterexample found as expected, trace in $@"; \
	  else \
	    mv $@ $@.failed; echo "broken_$*: no counterexample, see $@.failed"; exit 1; \
	  fi

clean:
	rm -rf $(BUILD)
