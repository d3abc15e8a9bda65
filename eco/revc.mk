# Revision C (CTRL.NO_INSTALL): patches on a copy of revision B's sources

REVC_BUILD  := $(BUILD)/revc
REVC_SRC    := $(REVC_BUILD)/src
REVC_CONFIG := signoff/rbu_revc.toml
REVC_JSON   := eco/revc_design.json
REVC_JOBS   ?= 3
# The bench patch is optional until it lands, so the copy can be built from the RTL patch alone.
REVC_PATCHES = eco/revc_rtl.patch $(wildcard eco/revc_tb.patch)
REVC_INPUTS  = $(REVB_INPUTS) $(REVC_PATCHES)

.PHONY: revc-src revc-bench revc-mutants revc-coverage revc-synth revc-cases

$(REVC_BUILD)/src.sig: FORCE
	@$(STAMP) $@ $(REVC_INPUTS)

$(REVC_SRC)/applied: $(REVC_BUILD)/src.sig $(REVB_SRC)/applied
	rm -rf $(REVC_SRC)
	mkdir -p $(REVC_SRC)
	cp -r $(REVB_SRC)/rtl $(REVB_SRC)/tb $(REVB_SRC)/model $(REVB_SRC)/sim $(REVC_SRC)/
	for file in $(REVC_PATCHES); do \
	  patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(REVC_SRC) < $$file || exit 1; \
	done
	touch $@

revc-src: $(REVC_SRC)/applied

# function sign-off of revision C
revc-bench: revc-src
	$(SIGNOFF) run $(REVC_CONFIG) -j $(REVC_JOBS) --only lock,design,bench --out $(BUILD)/signoff/revc-bench

revc-mutants: revc-src
	$(SIGNOFF) run $(REVC_CONFIG) -j $(REVC_JOBS) --only mutants --out $(BUILD)/signoff/revc-mutants

revc-coverage: revc-src
	$(SIGNOFF) run $(REVC_CONFIG) -j $(REVC_JOBS) --only coverage --out $(BUILD)/signoff/revc-coverage

# the flow's own synthesis of the patched copy, for files.synth of revision C's equivalence
revc-synth: revc-src
	$(MAKE) --no-print-directory synth BLOCK_BUILD=$(REVC_BUILD) DESIGN_JSON=$(REVC_JSON)

# bad copies of revision C's RTL, each of which the bench must catch
revc-cases: revc-src
	sh tests/cases/revc/replay.sh
