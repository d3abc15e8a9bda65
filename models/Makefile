# Protocol models of the replay queue, fills and flush (rumur)

BUILD   ?= $(abspath $(CURDIR)/../build)/models
RUMUR   ?= rumur
CC      ?= cc
THREADS := 2
MODELS  := messages pipeline

.PHONY: all check mutants clean $(MODELS)
all check: $(MODELS)

$(MODELS): %: $(BUILD)/%
	@echo "== $@"
	timeout 300 $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || { tail -n 60 $(BUILD)/$@.log; exit 1; }
	grep -q "No error found" $(BUILD)/$@.log
	grep -E "states, .* rules fired" $(BUILD)/$@.log

$(BUILD)/%: %.m
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) $< -o $@.c
	$(CC) -O2 -mcx16 -o $@ $@.c -lpthread

# Every property must be seen to fail once. Each mutant breaks one rule in a
# copy under $(BUILD)/mutants and must end in its own counterexample.
mutants:
	tclsh mutants.tcl $(CURDIR) $(BUILD) $(NAMES)

clean:
	rm -rf $(BUILD)
