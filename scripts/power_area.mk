# Power, leakage, area and hold cells of a final database, and the targets of release 1.2

.PHONY: power-area release-targets power-area-cases

# One revision per run. POWER_AREA_REVISION=B or C takes that revision's database and sign-off
# folder, and every revision takes the base's stage databases for the hold cells' origin.
POWER_AREA_REVISION ?= A
ifeq ($(POWER_AREA_REVISION),C)
POWER_AREA_ODB      ?= $(BUILD)/revc/6_final.odb
POWER_AREA_SIGNOFF  ?= $(BUILD)/signoff/revc
POWER_AREA_OUT      ?= $(BUILD)/power-area/revc
POWER_AREA_CONFIG   ?= signoff/rbu_revc.toml
else ifeq ($(POWER_AREA_REVISION),B)
POWER_AREA_ODB      ?= $(BUILD)/revb/6_final.odb
POWER_AREA_SIGNOFF  ?= $(BUILD)/signoff/revb
POWER_AREA_OUT      ?= $(BUILD)/power-area/revb
POWER_AREA_CONFIG   ?= signoff/rbu_eco.toml
else
POWER_AREA_ODB      ?= $(BLOCK_BUILD)/6_final.odb
POWER_AREA_SIGNOFF  ?= $(BUILD)/signoff/$(DESIGN)
POWER_AREA_OUT      ?= $(BUILD)/power-area/$(DESIGN)
POWER_AREA_CONFIG   ?= $(CONFIG)
endif
POWER_AREA_STAGES   ?= $(addprefix $(BLOCK_BUILD)/,4_cts.odb 5_route.odb 5_postroute.odb 5_recover.odb)
POWER_AREA_JSON     ?= $(POWER_AREA_OUT)/figures.json
POWER_AREA_COMMIT   ?= $(shell git rev-parse --short HEAD)
POWER_AREA_JOBS     ?= 2

POWER_AREA_COMMAND = make power-area POWER_AREA_REVISION=$(POWER_AREA_REVISION) POWER_AREA_ODB=$(POWER_AREA_ODB) \
  POWER_AREA_SIGNOFF=$(POWER_AREA_SIGNOFF) POWER_AREA_STAGES="$(POWER_AREA_STAGES)" \
  POWER_AREA_OUT=$(POWER_AREA_OUT) POWER_AREA_JSON=$(POWER_AREA_JSON) POWER_AREA_COMMIT=$(POWER_AREA_COMMIT)

power-area:
	@mkdir -p $(POWER_AREA_OUT) && set -o pipefail && \
	  FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/power_area.py --odb $(POWER_AREA_ODB) --signoff $(POWER_AREA_SIGNOFF) \
	  --config $(POWER_AREA_CONFIG) --stages $(POWER_AREA_STAGES) --revision $(POWER_AREA_REVISION) --commit $(POWER_AREA_COMMIT) \
	  --command '$(POWER_AREA_COMMAND)' --out $(POWER_AREA_OUT) --json $(POWER_AREA_JSON) \
	  --openroad $(OPENROAD) --jobs $(POWER_AREA_JOBS) 2>&1 | tee $(POWER_AREA_OUT)/power_area.log

# Release 1.2 against release 1.1, each target judged on its revisions and the others beside
RELEASE_REFERENCE ?= runs/power-area-1.1.json
RELEASE_FIGURES   ?= $(foreach folder,$(DESIGN) revb revc,$(BUILD)/power-area/$(folder)/figures.json)
RELEASE_PINS      ?= $(foreach folder,$(DESIGN) revb revc,$(BUILD)/abstract-pins/$(folder)/pins.txt)
RELEASE_SPARES    ?= $(BLOCK_BUILD)/logs/check_spares.log
RELEASE_METAL     ?= $(BUILD)/signoff/revc/report.json

release-targets:
	$(PYTHON) scripts/release_targets.py --reference $(RELEASE_REFERENCE) --figures $(RELEASE_FIGURES) \
	  --pins $(RELEASE_PINS) --spares $(RELEASE_SPARES) --metal-report $(RELEASE_METAL) --pending signoff/pending

# The cases of power_area.py need revision A's final database and sign-off run, and revision B's
# database as the wrong one.
POWER_AREA_OTHER_ODB ?= $(BUILD)/revb/6_final.odb

power-area-cases:
	@mkdir -p $(BUILD)/power_area_cases && set -o pipefail && PYTHON=$(PYTHON) OUT=$(BUILD)/power_area_cases \
	  ODB=$(POWER_AREA_ODB) SIGNOFF=$(POWER_AREA_SIGNOFF) OTHER_ODB=$(POWER_AREA_OTHER_ODB) STAGES="$(POWER_AREA_STAGES)" \
	  FLOW_HOME=$(FLOW_HOME) tests/cases/power_area/run.sh 2>&1 | tee $(BUILD)/power_area_cases.log
