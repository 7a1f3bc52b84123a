RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= ../../build/model

MODELS := $(basename $(wildcard *.m))

.PHONY: all variants clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.pass) $(BUILD)/pipeline-two-sets.pass

$(BUILD):
	mkdir -p $@

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run that finds an error, or passes the time limit, leaves no pass file.
$(BUILD)/%.pass: $(BUILD)/%.bin
	/usr/bin/time -f "elapsed %e s, peak memory %M kB" timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 \
	  || { tail -n 40 $(BUILD)/$*.log; echo "$*: FAILED, log in $(BUILD)/$*.log"; exit 1; }
	grep -A2 '^State Space Explored' $(BUILD)/$*.log | tail -n 1 | tee $@
	tail -n 1 $(BUILD)/$*.log | tee -a $@

# PIPELINE CONFIGURATIONS
# Two sets with one flow each check set matching in the window and a sweep
# over more than one set. Progress is left to the default run, because its
# check would take this one past the time limit.
two-sets_SETTINGS := SETS=2 FLOWS=2 HASHINGS=4 SPREAD=true CHECK_PROGRESS=false

# Each variant breaks one rule of the specification, and the model must
# reject it with the given message.
depth1_SETTINGS := FORWARD_DEPTH=1
depth1_EXPECT := compare sees a stale record
write7_SETTINGS := WRITE_STAGE=7 CHECK_PROGRESS=false
write7_EXPECT := compare sees a stale record
aging-bypass_SETTINGS := AGING_FORWARDS=false
aging-bypass_EXPECT := compare sees a stale record

drain-at-scheduler_SETTINGS := $(two-sets_SETTINGS) DRAIN_FROM_INPUT=false
drain-at-scheduler_EXPECT := compare sees a stale record
reserve-at-load_SETTINGS := RESERVE_AT_COMPARE=false
reserve-at-load_EXPECT := staging overflow

VARIANTS := depth1 write7 aging-bypass drain-at-scheduler reserve-at-load

variants: $(VARIANTS:%=$(BUILD)/pipeline-%.fail)

$(BUILD)/pipeline-%.m: pipeline.m | $(BUILD)
	cp $< $@.tmp
	for setting in $($*_SETTINGS); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^\(  $$name:\) [^;]*;/\1 $$value;/" $@.tmp; \
	  grep -q "^  $$name: $$value;" $@.tmp || { echo "$$name not set in $@"; exit 1; }; \
	done
	mv $@.tmp $@

# A variant passes only when its run stops on the expected error.
$(BUILD)/pipeline-%.fail: $(BUILD)/pipeline-%.bin
	! timeout $(TIME_LIMIT) $< > $(BUILD)/pipeline-$*.log 2>&1
	grep -F '$($*_EXPECT)' $(BUILD)/pipeline-$*.log | head -n 1 | tee $@
	test -s $@

clean:
	rm -rf $(BUILD)
