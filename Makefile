# rbu block build

DESIGN      := rbu
ROOT        := $(CURDIR)
BUILD       := $(ROOT)/build
BLOCK_BUILD := $(BUILD)/$(DESIGN)
FLOW_BUILD  := $(BUILD)/flow

PYTHON   ?= python3
YOSYS    ?= yosys
OPENROAD ?= openroad
THREADS  ?= 8

export FLOW_HOME ?= /opt/orfs/flow

SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= 8
CONFIG       := signoff/rbu.toml

.PHONY: all help ci bench mutants coverage early check-floorplan vt-mix model signoff
all: place

# Every revision from a clean checkout: revision A to GDS, revision B's ECO on
# A's routed and recovered database, revision C's metal-only edit on B's final
# database, then each revision's sign-off and our own checks. The three run
# side by side once A is recovered, and the release's targets are judged on
# all of them at the end.
REVISION_LOGS := $(BLOCK_BUILD)/logs $(BUILD)/revb/logs $(BUILD)/revc/logs

signoff:
	@rm -f $(addsuffix /signoff.log,$(REVISION_LOGS)) $(addsuffix /checks.txt,$(REVISION_LOGS)); \
	start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory recover || status=1; \
	if [ $$status -eq 0 ]; then $(MAKE) --no-print-directory -k -j 3 base-signoff eco-signoff revc-signoff || status=1; fi; \
	if [ $$status -ne 0 ]; then \
	  echo "release-targets FAIL: not run, since a revision's build or sign-off stopped and its figures would be an older run's"; \
	else \
	$(MAKE) --no-print-directory power-area POWER_AREA_REVISION=A > $(BUILD)/power-area-a.log 2>&1 \
	  && $(MAKE) --no-print-directory power-area POWER_AREA_REVISION=B > $(BUILD)/power-area-b.log 2>&1 \
	  && $(MAKE) --no-print-directory power-area POWER_AREA_REVISION=C > $(BUILD)/power-area-c.log 2>&1 \
	  && $(MAKE) --no-print-directory release-targets 2>&1 | tee $(BUILD)/release-targets.log \
	  || { echo "release-targets FAIL, see $(BUILD)/power-area-a.log, power-area-b.log, power-area-c.log and release-targets.log"; status=1; }; \
	fi; \
	echo "=== every revision in $$(( ($$(date +%s) - start) / 60 )) min"; \
	for logs in $(REVISION_LOGS); do \
	  echo "--- own checks, $$logs"; cat $$logs/checks.txt 2>/dev/null || { echo "no checks.txt"; status=1; }; \
	done; \
	for logs in $(REVISION_LOGS); do \
	  verdict=$$(grep -h "^SIGNOFF " $$logs/signoff.log 2>/dev/null | tail -1); \
	  echo "$${verdict:-no sign-off verdict in $$logs/signoff.log}"; \
	  case "$$verdict" in "SIGNOFF PASS"*) ;; *) status=1 ;; esac; \
	done; \
	exit $$status

# the checks that CI runs on every landing
ci:
	scripts/ci.sh

# testbench runs on the RTL, with the lock and design.json
bench:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only mutants --out $(BUILD)/signoff/mutants

coverage:
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --only coverage --out $(BUILD)/signoff/coverage

# constraints and taps on the placed database
early: $(BLOCK_BUILD)/3_place.odb
	$(SIGNOFF) run $(CONFIG) -j $(SIGNOFF_JOBS) --early $< --out $(BUILD)/signoff/early

# floorplan, pin, band and scan targets, and the Vt mix, on the placed database
check-floorplan: $(BLOCK_BUILD)/3_place.odb
	ODB=$< CORE_UTILIZATION=$(CORE_UTILIZATION) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl

vt-mix: $(BLOCK_BUILD)/3_place.odb
	ODB=$< $(OPENROAD) -exit -no_init scripts/vt_mix.tcl

# protocol model check, outside CI
model:
	$(MAKE) -C models

help:
	@echo "make synth | floorplan | global-place | place | ci | bench | bench-depths | mutants | coverage | early | check-floorplan | vt-mix | model"
	@echo "     ci-flow | flow-selftest | flow-image | flow-congestion | flow-clean"
	@echo "     revc-src | revc-bench | revc-mutants | revc-coverage | revc-synth"
	@echo "variables: REPLAY_DEPTH=$(REPLAY_DEPTH) CORE_UTILIZATION=$(CORE_UTILIZATION) THREADS=$(THREADS)"

include flow/flow.mk

# leakage and sizing recovery after routing
include flow/recover.mk

# the project's own simulation checks: scan shift and four-state reset
include scripts/checks.mk

# revision B (GOOD_MASK_B) sources and function sign-off
include eco/revb.mk

# revision C (CTRL.NO_INSTALL) sources, function sign-off and synthesis
include eco/revc.mk

# revision B: resynthesis and the physical ECO
include eco/eco.mk

# revision C: the metal-only edit on revision B
include eco/metal.mk

# hand-off views: GDS, abstract, Liberty, netlists, SPEF and SDC
include flow/views.mk

# layout pictures, margins per path group, and the bad inputs of the floorplan check
include scripts/records.mk

# spare cells: the own check, its bad copies and the scan part at placement
include scripts/spares.mk

# bench at the accepted replay-queue depths
include tb/depths.mk

# trial of the abstract in a one-instance top
include scripts/abstract.mk

# power, leakage, area and hold cells of a final database, and the release's targets
include scripts/power_area.mk
