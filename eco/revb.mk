# Revision B: GOOD_MASK_B, as patches on a copy of the frozen sources

REVB_BUILD  := $(BUILD)/revb
REVB_SRC    := $(REVB_BUILD)/src
REVB_CONFIG := signoff/rbu_eco.toml
REVB_JOBS   ?= 3
REVB_INPUTS  = $(sort $(wildcard rtl/*.sv tb/*.sv model/*.sv sim/*.v)) eco/rtl.patch eco/tb.patch

.PHONY: revb-src revb-bench revb-mutants revb-coverage

# The signature changes only with the content of the sources or the patches, so a touched
# file does not remake the copy. Patches must apply exactly (no fuzz, no offsets left as .orig).
$(REVB_BUILD)/src.sig: FORCE
	@$(STAMP) $@ $(REVB_INPUTS)

$(REVB_SRC)/applied: $(REVB_BUILD)/src.sig
	rm -rf $(REVB_SRC)
	mkdir -p $(REVB_SRC)
	cp -r rtl tb model sim $(REVB_SRC)/
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(REVB_SRC) < eco/rtl.patch
	patch -p1 -s --fuzz=0 --no-backup-if-mismatch -d $(REVB_SRC) < eco/tb.patch
	touch $@

revb-src: $(REVB_SRC)/applied

# function sign-off of revision B
revb-bench: revb-src
	$(SIGNOFF) run $(REVB_CONFIG) -j $(REVB_JOBS) --only lock,design,bench --out $(BUILD)/signoff/revb-bench

revb-mutants: revb-src
	$(SIGNOFF) run $(REVB_CONFIG) -j $(REVB_JOBS) --only mutants --out $(BUILD)/signoff/revb-mutants

revb-coverage: revb-src
	$(SIGNOFF) run $(REVB_CONFIG) -j $(REVB_JOBS) --only coverage --out $(BUILD)/signoff/revb-coverage
