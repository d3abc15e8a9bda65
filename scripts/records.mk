# Layout pictures, margins per path group and the floorplan check's bad inputs

.PHONY: pictures pictures-spares margins check-margins-cases check-floorplan-cases

# Pictures of a final database. Revision B sets PICTURES_ODB and the two PNG names.
PICTURES_ODB   ?= $(BLOCK_BUILD)/6_final.odb
PICTURES_DIR   ?= $(BUILD)/pictures
PICTURE_UNITS  ?= runs/layout_final.png
PICTURE_M7     ?= runs/layout_m7.png
PICTURE_WIDTH  ?= 300

pictures:
	@mkdir -p $(PICTURES_DIR)
	ODB=$(PICTURES_ODB) BOXES=$(PICTURES_DIR)/boxes.txt $(OPENROAD) -exit -no_init -threads 1 \
	  scripts/layout_boxes.tcl > $(PICTURES_DIR)/boxes.log 2>&1 || { tail -5 $(PICTURES_DIR)/boxes.log; exit 1; }
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURES_DIR)/boxes.txt --units $(PICTURE_UNITS) --m7 $(PICTURE_M7) \
	  --width $(PICTURE_WIDTH) --counts $(PICTURES_DIR)/classes.txt --source $(notdir $(PICTURES_ODB))

# The spare groups over the placed cells, from the tree stage's database by default
SPARES_PICTURE_ODB ?= $(BLOCK_BUILD)/4_cts.odb
PICTURE_SPARES     ?= runs/layout_spares.png

pictures-spares:
	@mkdir -p $(PICTURES_DIR)
	ODB=$(SPARES_PICTURE_ODB) BOXES=$(PICTURES_DIR)/spares_boxes.txt $(OPENROAD) -exit -no_init -threads 1 \
	  scripts/layout_boxes.tcl > $(PICTURES_DIR)/spares_boxes.log 2>&1 || { tail -5 $(PICTURES_DIR)/spares_boxes.log; exit 1; }
	$(PYTHON_EXE) scripts/layout_picture.py $(PICTURES_DIR)/spares_boxes.txt --spares $(PICTURE_SPARES) \
	  --width $(PICTURE_WIDTH) --source $(notdir $(SPARES_PICTURE_ODB))

# Worst slack per path group at SS, TT and FF in both modes. Sign-off's parasitics are used, and
# its worst slack compared, when its report names this database; a report of another database
# fails. For a database that sign-off has not timed, set MARGINS_REPORT empty, and the flow's
# extraction is used with nothing compared.
MARGINS_ODB         ?= $(BLOCK_BUILD)/6_final.odb
MARGINS_PARASITICS  ?= $(BUILD)/signoff/$(DESIGN)/parasitics
MARGINS_SPEF        ?= $(firstword $(wildcard $(BLOCK_BUILD)/5_recover.spef $(BLOCK_BUILD)/5_eco.spef))
MARGINS_REPORT      ?= $(BUILD)/signoff/$(DESIGN)/report.json
MARGINS_DIR         ?= $(BUILD)/margins
MARGINS_JOBS        ?= 2

margins:
	@mkdir -p $(MARGINS_DIR) && set -o pipefail && \
	  FLOW_HOME=$(FLOW_HOME) $(PYTHON) scripts/margins.py --odb $(MARGINS_ODB) --parasitics $(MARGINS_PARASITICS) \
	  $(if $(MARGINS_SPEF),--spef $(MARGINS_SPEF)) $(if $(MARGINS_REPORT),--report $(MARGINS_REPORT)) \
	  --out $(MARGINS_DIR) --openroad $(OPENROAD) --jobs $(MARGINS_JOBS) 2>&1 | tee $(MARGINS_DIR)/margins.log

# a report of another database, and the kit's clock gate view, must each fail the margins
check-margins-cases:
	@mkdir -p $(BUILD)/margins_cases && set -o pipefail && ODB=$(MARGINS_ODB) SPEF=$(MARGINS_PARASITICS)/SS.spef \
	  CASES_DIR=$(BUILD)/margins_cases OPENROAD=$(OPENROAD) PYTHON=$(PYTHON) scripts/margins_cases.sh 2>&1 \
	  | tee $(BUILD)/margins_cases.log

# Each case in tests/cases/check_floorplan edits a database of the build and must fail the checks it names.
CASES_DIR ?= $(BUILD)/floorplan_cases

check-floorplan-cases:
	@set -o pipefail && BLOCK_BUILD=$(BLOCK_BUILD) CASES_DIR=$(CASES_DIR) OPENROAD=$(OPENROAD) \
	  scripts/floorplan_cases.sh 2>&1 | tee $(CASES_DIR).log
