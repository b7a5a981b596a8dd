# ============================================================================
# Makefile : Murphi models of the link protocol
# ============================================================================

RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4
LIMIT   ?= 300
BUILD   ?= ../build/model

RUMUR_FLAGS = --threads $(THREADS) --deadlock-detection stuck --value-type int16_t
CHECKS      = d2d_link_msg d2d_link_msg_progress d2d_link_pipe

.PHONY: all clean
.NOTPARALLEL:
.SECONDARY:

all: $(CHECKS:%=$(BUILD)/%.log)
	@grep -H 'states, ' $^

$(BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The progress run is the message model with one fault and liveness checked.
$(BUILD)/d2d_link_msg_progress.m: murphi/d2d_link_msg.m | $(BUILD)
	sed 's/^\(  ProgressRun: *\)false;/\1true;/' $< > $@
	grep -q '^  ProgressRun: *true;' $@

$(BUILD)/%.c: murphi/%.m | $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

# ----------------------------------------------------------------------------
# Verifiers and runs
# ----------------------------------------------------------------------------

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# A run that errs, times out or does not report a clean finish fails.
$(BUILD)/%.log: $(BUILD)/%.verifier
	timeout $(LIMIT) $< > $@.part 2>&1 || { tail -n 60 $@.part; exit 1; }
	grep -q 'No error found' $@.part
	mv $@.part $@

clean:
	rm -rf $(BUILD)
