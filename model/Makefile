# =============================================================================
# Makefile : build and run the bin protocol models
# =============================================================================

BUILD   ?= ../build/model
RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4
LIMIT   ?= 300

CFLAGS  := -std=gnu11 -O2 -mcx16
RFLAGS  := --threads $(THREADS) --deadlock-detection stuttering --colour off

# Model configurations: name, source, constant edits
CONFIGS := messages_2l2t messages_3l2t

messages_2l2t_SRC  := bin_messages.m
messages_2l2t_SED  := -e ''
messages_3l2t_SRC  := bin_messages.m
messages_3l2t_SED  := -e 's/^  LANES       : 2;/  LANES       : 3;/' \
                      -e 's/^  CODES       : 16;/  CODES       : 64;/' \
                      -e 's/^  MASK_BEATS  : 2;/  MASK_BEATS  : 1;/' \
                      -e 's/^    return s = IDLE | s = SMP | s = CLOSE0;/    return s = IDLE | s = SMP;/'

.SECONDEXPANSION:
.SECONDARY:
.PHONY: all clean $(CONFIGS)

all: $(CONFIGS)

# Source with the configuration's constants
$(BUILD)/%.m: $$($$*_SRC) Makefile | $(BUILD)
	sed $($*_SED) $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RFLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on an error or a deadlock; the time limit
# turns a model that outgrows its budget into a failure as well.
$(CONFIGS): %: $(BUILD)/%
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || { tail -60 $(BUILD)/$*.log; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	grep -E "^\s+[0-9]+ states, " $(BUILD)/$*.log | sed "s/^\s*/$*: /"

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
