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
CONFIGS := messages_2l2t messages_3l2t pipeline_2l2t pipeline_2l3t

messages_2l2t_SRC  := bin_messages.m
messages_2l2t_SED  := -e ''
messages_3l2t_SRC  := bin_messages.m
messages_3l2t_SED  := -e 's/^  LANES       : 2;/  LANES       : 3;/' \
                      -e 's/^  CODES       : 16;/  CODES       : 64;/' \
                      -e 's/^  MASK_BEATS  : 2;/  MASK_BEATS  : 1;/' \
                      -e 's/^    return s = IDLE | s = SMP | s = CLOSE0;/    return s = IDLE | s = SMP;/'

# With one tile a lane, no lane can hold a later tile of its group
pipeline_2l2t_SRC  := bin_pipeline.m
pipeline_2l2t_SED  := -e '/^cover "lane holds a later tile/,/;$$/d'

pipeline_2l3t_SRC  := bin_pipeline.m
pipeline_2l3t_SED  := -e 's/^  TILES       : 2;/  TILES       : 3;/' \
                      -e 's/^  QUEUE_DEPTH : 4;/  QUEUE_DEPTH : 6;/' \
                      -e 's/^  MASK_BEATS  : 2;/  MASK_BEATS  : 1;/' \
                      -e 's/^  FIFO_DEPTH  : 4;/  FIFO_DEPTH  : 1;/' \
                      -e 's/^  SKID_DEPTH  : 2;/  SKID_DEPTH  : 1;/' \
                      -e 's/^    return s = IDLE | s = SMP | s = CLOSE0;/    return s = IDLE | s = SMP;/'

.SECONDEXPANSION:
.SECONDARY:
.PHONY: all clean negative $(CONFIGS)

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

# Each line of mutations.txt breaks one rule in a copy of a configured model,
# and the checker must stop on the property named there.
negative: $(foreach c,$(CONFIGS),$(BUILD)/$(c).m)
	awk -F'|' '!/^#/ { for (i = 1; i <= NF; i++) gsub(/^ +| +$$/, "", $$i); \
	    print $$1 "\t" $$2 "\t" $$3 "\t" $$4 }' mutations.txt | \
	while IFS="$$(printf '\t')" read -r name config expect edit; do \
	  bad=$(BUILD)/bad_$$name; \
	  sed -e "$$edit" $(BUILD)/$$config.m > $$bad.m; \
	  if cmp -s $$bad.m $(BUILD)/$$config.m; then echo "$$name: edit did not apply"; exit 1; fi; \
	  $(RUMUR) $(RFLAGS) --quiet --output $$bad.c $$bad.m || exit 1; \
	  $(CC) $(CFLAGS) -o $$bad $$bad.c -lpthread || exit 1; \
	  if timeout $(LIMIT) $$bad > $$bad.log 2>&1; then echo "$$name: not caught"; exit 1; fi; \
	  if ! grep -q "$$expect" $$bad.log; then echo "$$name: stopped on something else"; exit 1; fi; \
	  why=$$(grep -A2 'error trace for the error' $$bad.log | sed -n '3s/^[[:space:]]*//p'); \
	  [ -n "$$why" ] || why=$$(grep -m1 'violated' $$bad.log | sed 's/^[[:space:]]*//'); \
	  echo "$$name: caught, $$why"; \
	done

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
