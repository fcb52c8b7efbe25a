HERE  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(abspath $(HERE)/../../build/model)

RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4
TIMEOUT ?= 600

# spec: the rules of the specification. first: the first specification's rules, without the two
# rules on the a+1 edge, which shows the counterexamples of the modelling notes.
RULES ?= spec

ifeq ($(RULES),spec)
SET_RULES := -e 's/(COVER_COUNTS_TRANSFER *: *)false/\1true/' \
             -e 's/(MATCH_BEATS_INVALIDATE *: *)false/\1true/'
else ifeq ($(RULES),first)
SET_RULES :=
else
$(error RULES must be spec or first)
endif

MODELS := messages messages_noreset pipeline

.PHONY: model clean FORCE
model: $(MODELS:%=$(BUILD)/%.log)

$(BUILD)/rules: FORCE
	mkdir -p $(BUILD)
	echo "$(RULES) $(SET_RULES)" | cmp -s - $@ || echo "$(RULES) $(SET_RULES)" > $@

$(BUILD)/messages.m: $(HERE)/messages.m $(BUILD)/rules
	sed -E $(SET_RULES) -e '' $< > $@

$(BUILD)/messages_noreset.m: $(HERE)/messages.m $(BUILD)/rules
	sed -E $(SET_RULES) -e 's/(MAIN_RESET *: *)true/\1false/' $< > $@

$(BUILD)/pipeline.m: $(HERE)/pipeline.m $(BUILD)/rules
	sed -E $(SET_RULES) -e '' $< > $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# The verifier exits non-zero on an error, a deadlock or a failed liveness
# property. A failed run leaves only the .run file, so make runs it again.
$(BUILD)/%.log: $(BUILD)/%.bin
	cd $(BUILD) && timeout $(TIMEOUT) ./$*.bin > $*.run 2>&1 || { tail -n 40 $*.run; exit 1; }
	grep -E 'No error found|states,' $(BUILD)/$*.run
	mv $(BUILD)/$*.run $@

clean:
	rm -f $(BUILD)/rules $(MODELS:%=$(BUILD)/%.m) $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.bin) \
	      $(MODELS:%=$(BUILD)/%.log) $(MODELS:%=$(BUILD)/%.run)
