# ----------------------------------------------------------------
# Makefile
# Model checking of the fetch protocol models
# ----------------------------------------------------------------

RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4
LIMIT   ?= 300
BUILD   ?= ../build/formal

MODELS  := fill_protocol window_pipeline

.PHONY: all clean
.SECONDARY:

all: $(MODELS:%=$(BUILD)/%.log)

$(BUILD):
	mkdir -p $@

# Verifier source and binary
$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# Run. A time-out, a crash or a missing summary line fails the target.
$(BUILD)/%.log: $(BUILD)/%
	@rm -f $@; start=$$(date +%s); \
	timeout $(LIMIT) $< > $@.run 2>&1; status=$$?; \
	end=$$(date +%s); \
	echo "$*: exit $$status, $$((end - start)) s" >> $@.run; \
	grep -A2 "State Space Explored" $@.run | tail -1; \
	tail -1 $@.run; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $@.run; then \
	  grep -v "states explored\|liveness constraints" $@.run | tail -40; \
	  echo "$*: FAILED"; exit 1; \
	fi; \
	mv $@.run $@; echo "$*: passed"

clean:
	rm -rf $(BUILD)
