# ----------------------------------------------------------------
# Makefile
# Model checking of the fetch protocol models and mutant proofs
# ----------------------------------------------------------------

RUMUR   ?= rumur
CC      ?= cc
THREADS ?= 4
LIMIT   ?= 300
BUILD   ?= ../build/formal
RTL     ?= ../rtl
ECO_RTL ?= ../build/eco/src/rtl

MODELS  := fill_protocol window_pipeline

.PHONY: all mutants mutants-1.1 mutants-open clean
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

# Mutant proofs, one thread each. Every proof and planted mutant must end
# as expected, or the target fails. mutants-1.1 runs the same proofs on
# release 1.1's patched RTL, which make eco-src writes. mutants-open holds
# the whole-sequencer relation of the staged target, which has not ended
# within LIMIT and fails until it does.
mutants:
	RTL=$(abspath $(RTL)) BUILD=$(abspath $(BUILD)) JOBS=$(THREADS) LIMIT=1200 ./mutants/proofs.sh held

mutants-1.1:
	RTL=$(abspath $(ECO_RTL)) BUILD=$(abspath $(BUILD))/release-1.1 JOBS=$(THREADS) LIMIT=1200 ./mutants/proofs.sh held

mutants-open:
	RTL=$(abspath $(RTL)) BUILD=$(abspath $(BUILD)) JOBS=$(THREADS) LIMIT=1200 ./mutants/proofs.sh open

clean:
	rm -rf $(BUILD)
