# Spare cells: the own check on a database, its bad copies, and the scan part that CI runs at placement

.PHONY: check-spares spares-scan spares-cases

# make check-spares ODB=build/revb/6_final.odb
ODB ?= $(BLOCK_BUILD)/6_final.odb

check-spares:
	ODB=$(ODB) $(OPENROAD) -exit -no_init -threads 1 scripts/check_spares.tcl

# every spare flop of the placed database on a chain, with its scan enable on scan_en
spares-scan: $(BLOCK_BUILD)/3_place.odb
	ODB=$< SPARES_MODE=scan $(OPENROAD) -exit -no_init -threads 1 scripts/check_spares.tcl

# The check must pass on the placed database and fail on each of four bad copies.
SPARES_CASES_ODB ?= $(BLOCK_BUILD)/3_place.odb

spares-cases: $(SPARES_CASES_ODB)
	@mkdir -p $(BUILD)/spares_cases && set -o pipefail && \
	  ODB=$(SPARES_CASES_ODB) OPENROAD=$(OPENROAD) CASES_DIR=$(BUILD)/spares_cases tests/cases/spares/run.sh 2>&1 \
	  | tee $(BUILD)/spares_cases/run.log
