# Protocol models of the replay queue, fills and flush (rumur)

BUILD   ?= $(abspath $(CURDIR)/../build)/models
RUMUR   ?= rumur
CC      ?= cc
THREADS := 2
MODELS  := messages pipeline pipeline_no_install
NO_INSTALL_MUTANTS := pipe_no_install_holds_offer pipe_no_install_holds_done \
                      pipe_no_install_stops_walk pipe_no_install_drops_relocated

.PHONY: all check mutants no-install-mutants clean $(MODELS)
all check: $(MODELS) no-install-mutants

$(MODELS): %: $(BUILD)/%
	@echo "== $@"
	timeout 300 $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || { tail -n 60 $(BUILD)/$@.log; exit 1; }
	grep -q "No error found" $(BUILD)/$@.log
	grep -E "states, .* rules fired" $(BUILD)/$@.log

$(BUILD)/%: %.m
	mkdir -p $(BUILD)
	$(RUMUR) --threads $(THREADS) $< -o $@.c
	$(CC) -O2 -mcx16 -o $@ $@.c -lpthread

# CTRL.NO_INSTALL may flip twice per run. One load fewer keeps the run under five minutes.
$(BUILD)/pipeline_no_install.m: pipeline.m
	mkdir -p $(BUILD)
	sed -e 's/^  LOAD_BUDGET: 5;$$/  LOAD_BUDGET: 4;/' -e 's/^  NO_INSTALL_WRITES: 0;$$/  NO_INSTALL_WRITES: 2;/' $< > $@
	grep -q '^  LOAD_BUDGET: 4;$$' $@ && grep -q '^  NO_INSTALL_WRITES: 2;$$' $@ || { rm -f $@; exit 1; }

$(BUILD)/pipeline_no_install: $(BUILD)/pipeline_no_install.m
	$(RUMUR) --threads $(THREADS) $< -o $@.c
	$(CC) -O2 -mcx16 -o $@ $@.c -lpthread

# Every property must be seen to fail once. Each mutant breaks one rule in a
# copy under $(BUILD)/mutants and must end in its own counterexample.
mutants:
	tclsh mutants.tcl $(CURDIR) $(BUILD) $(NAMES)

# the NO_INSTALL hangs of the install handshake, run with every model check
no-install-mutants:
	tclsh mutants.tcl $(CURDIR) $(BUILD) $(NO_INSTALL_MUTANTS)

clean:
	rm -rf $(BUILD)
