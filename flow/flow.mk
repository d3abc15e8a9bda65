# RTL to placed database: synthesis, floorplan, placement

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

# design inputs
RTL_TOP      ?= rbu
DESIGN_JSON  ?= design.json
RTL_FILES    ?= $(shell $(PYTHON) flow/scripts/rtl_files.py $(DESIGN_JSON))
# empty: the RTL default; set only for sizing trials
REPLAY_DEPTH ?=
SDC_FUNC     ?= $(if $(wildcard constraints/rbu.func.sdc),constraints/rbu.func.sdc,$(FLOW_BUILD)/rbu.tmp.sdc)

# synthesis
SYNTH_VT            ?= L
CLOCK_PERIOD_PS     ?= 1111
CLOCK_GATE_MIN_SIZE ?= 4

# floorplan; set CORE_AREA and DIE_AREA (llx lly urx ury, um) to freeze the outline
CORE_UTILIZATION ?= 53
CORE_ASPECT      ?= 2.0
CORE_AREA        ?=
DIE_AREA         ?=

# placement and routing layers
MIN_ROUTING_LAYER ?= M2
MAX_ROUTING_LAYER ?= M7
PLACE_VT        ?= L SL
PLACE_DENSITY   ?= 0.60
PLACE_REPAIR    ?= 1

# scan
SCAN_CHAINS       ?= 8
SCAN_SYNC_PATTERN ?= *sync_stage1*

# asynchronous inputs, bounded by set_max_delay in the SDC
ASYNC_PORTS ?= rst_n axi_rst_n

export FLOW_RTL_TOP=$(RTL_TOP)
export FLOW_RTL_FILES=$(RTL_FILES)
export FLOW_REPLAY_DEPTH=$(REPLAY_DEPTH)
export FLOW_SDC=$(abspath $(SDC_FUNC))
export FLOW_SYNTH_VT=$(SYNTH_VT)
export FLOW_PLACE_VT=$(PLACE_VT)
export FLOW_CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS)
export FLOW_CLOCK_GATE_MIN_SIZE=$(CLOCK_GATE_MIN_SIZE)
export FLOW_CORE_UTILIZATION=$(CORE_UTILIZATION)
export FLOW_CORE_ASPECT=$(CORE_ASPECT)
export FLOW_CORE_AREA=$(CORE_AREA)
export FLOW_DIE_AREA=$(DIE_AREA)
export FLOW_PLACE_DENSITY=$(PLACE_DENSITY)
export FLOW_PLACE_REPAIR=$(PLACE_REPAIR)
export FLOW_SCAN_CHAINS=$(SCAN_CHAINS)
export FLOW_SCAN_SYNC_PATTERN=$(SCAN_SYNC_PATTERN)
export FLOW_ASYNC_PORTS=$(ASYNC_PORTS)
export FLOW_THREADS=$(THREADS)
export CORE_UTILIZATION MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export FLOW_SCRIPTS=$(ROOT)/flow/scripts
export FLOW_RESULTS=$(BLOCK_BUILD)
export FLOW_REPORTS=$(BLOCK_BUILD)/reports
export FLOW_LOGS=$(BLOCK_BUILD)/logs
export TMPDIR=/tmp

SIGS    := $(BLOCK_BUILD)/signatures
STAMP   := $(PYTHON) flow/scripts/stamp.py
CHECKLOG := $(PYTHON) flow/scripts/check_log.py
RUN_OR  := $(OPENROAD) -exit -no_init -threads $(THREADS)

# stage runner: log, wall time, exit status
define run_stage
	@mkdir -p $(FLOW_REPORTS) $(FLOW_LOGS)
	@echo "[flow] $(1) started $$(date +%H:%M:%S)"
	@start=$$(date +%s); $(2) > $(FLOW_LOGS)/$(1).log 2>&1 \
	  || { tail -40 $(FLOW_LOGS)/$(1).log; echo "[flow] $(1) failed, log $(FLOW_LOGS)/$(1).log"; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" > $(FLOW_LOGS)/$(1).time
	@echo "[flow] $(1) done in $$(cut -d' ' -f2- $(FLOW_LOGS)/$(1).time)"
endef

COMMON_SCRIPTS := flow/scripts/setup.tcl flow/scripts/platform.tcl

.PHONY: synth floorplan global-place place ci-flow flow-reports flow-clean flow-image flow-selftest flow-congestion FORCE
FORCE:

synth:        $(BLOCK_BUILD)/1_synth.odb
floorplan:    $(BLOCK_BUILD)/2_floorplan.odb
global-place: $(BLOCK_BUILD)/3_1_global.odb
place:        $(BLOCK_BUILD)/3_place.odb

# content signatures: a stage reruns only when these change
$(SIGS)/synth.sig: FORCE
	@$(STAMP) $@ $(RTL_FILES) $(SDC_FUNC) flow/scripts/synth.tcl flow/scripts/abc.script \
	  flow/scripts/synth_odb.tcl $(COMMON_SCRIPTS) \
	  -- RTL_TOP=$(RTL_TOP) REPLAY_DEPTH=$(REPLAY_DEPTH) SYNTH_VT=$(SYNTH_VT) \
	  CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS) CLOCK_GATE_MIN_SIZE=$(CLOCK_GATE_MIN_SIZE)

$(SIGS)/floorplan.sig: $(BLOCK_BUILD)/1_synth.odb FORCE
	@$(STAMP) $@ $< $(SDC_FUNC) flow/scripts/floorplan.tcl flow/scripts/macros.tcl flow/scripts/pins.tcl \
	  flow/scripts/pdn.tcl flow/scripts/scan.tcl flow/scripts/checks.tcl $(COMMON_SCRIPTS) \
	  -- CORE_UTILIZATION=$(CORE_UTILIZATION) CORE_ASPECT=$(CORE_ASPECT) CORE_AREA="$(CORE_AREA)" \
	  DIE_AREA="$(DIE_AREA)" PLACE_VT="$(PLACE_VT)"

$(SIGS)/global.sig: $(BLOCK_BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(SDC_FUNC) flow/scripts/global_place.tcl flow/scripts/scan.tcl flow/scripts/checks.tcl \
	  $(COMMON_SCRIPTS) -- PLACE_DENSITY=$(PLACE_DENSITY) SCAN_CHAINS=$(SCAN_CHAINS) \
	  SCAN_SYNC_PATTERN="$(SCAN_SYNC_PATTERN)" PLACE_VT="$(PLACE_VT)"

$(SIGS)/place.sig: $(BLOCK_BUILD)/3_1_global.odb FORCE
	@$(STAMP) $@ $< $(SDC_FUNC) flow/scripts/place.tcl flow/scripts/report.tcl flow/scripts/checks.tcl $(COMMON_SCRIPTS) \
	  -- PLACE_REPAIR=$(PLACE_REPAIR) PLACE_VT="$(PLACE_VT)"

# stages
$(BLOCK_BUILD)/1_synth.odb: $(SIGS)/synth.sig
	@test -n "$(RTL_FILES)" || { echo "[flow] no RTL files (design.json or rtl/*.sv)"; exit 1; }
	@test -f $(SDC_FUNC) || { echo "[flow] missing SDC $(SDC_FUNC)"; exit 1; }
	$(call run_stage,1_synth,$(YOSYS) -c flow/scripts/synth.tcl)
	$(call run_stage,1_synth_odb,$(RUN_OR) flow/scripts/synth_odb.tcl)
	@$(CHECKLOG) $(FLOW_LOGS)/1_synth_odb.log || { mv $@ $(@:.odb=.failed.odb); exit 1; }

$(BLOCK_BUILD)/2_floorplan.odb: $(SIGS)/floorplan.sig
	$(call run_stage,2_floorplan,$(RUN_OR) flow/scripts/floorplan.tcl)
	@$(CHECKLOG) $(FLOW_LOGS)/2_floorplan.log || { mv $@ $(@:.odb=.failed.odb); exit 1; }

$(BLOCK_BUILD)/3_1_global.odb: $(SIGS)/global.sig
	$(call run_stage,3_1_global,$(RUN_OR) flow/scripts/global_place.tcl)
	@$(CHECKLOG) $(FLOW_LOGS)/3_1_global.log || { mv $@ $(@:.odb=.failed.odb); exit 1; }
	@$(PYTHON) flow/scripts/gpl_overflow.py $(FLOW_LOGS)/3_1_global.log | tee -a $(FLOW_REPORTS)/3_1_global.summary.txt

$(BLOCK_BUILD)/3_place.odb: $(SIGS)/place.sig
	$(call run_stage,3_place,$(RUN_OR) flow/scripts/place.tcl)
	@$(CHECKLOG) $(FLOW_LOGS)/3_place.log || { mv $@ $(@:.odb=.failed.odb); exit 1; }
	@cat $(FLOW_REPORTS)/3_place.summary.txt

# CI: synthesis through global placement with every gate, and the gates'
# own test on a broken floorplan
ci-flow: $(BLOCK_BUILD)/3_1_global.odb flow-selftest
	@cat $(FLOW_REPORTS)/2_floorplan.checks.txt $(FLOW_REPORTS)/3_1_global.checks.txt
	@cat $(FLOW_LOGS)/*.time

flow-reports:
	@cat $(FLOW_LOGS)/*.time 2>/dev/null; cat $(FLOW_REPORTS)/*.summary.txt 2>/dev/null

flow-clean:
	rm -rf $(BLOCK_BUILD)

# layout picture of a stage, e.g. make flow-image IMAGE_STAGE=2_floorplan
IMAGE_STAGE ?= 3_place
IMAGE_POWER ?= false
flow-image:
	FLOW_IMAGE_STAGE=$(IMAGE_STAGE) FLOW_IMAGE_POWER=$(IMAGE_POWER) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_init flow/scripts/image.tcl > $(FLOW_LOGS)/image_$(IMAGE_STAGE).log 2>&1
	@echo "$(FLOW_REPORTS)/$(IMAGE_STAGE).png"

# every gate must fail on a database broken on purpose, and the log check
# on the unmatched SDC object that the test leaves in its log
flow-selftest: $(BLOCK_BUILD)/2_floorplan.odb
	$(call run_stage,selftest,$(RUN_OR) flow/scripts/selftest.tcl)
	@if $(CHECKLOG) $(FLOW_LOGS)/selftest.log > /dev/null; then \
	  echo "[flow] check_log.py missed the unmatched SDC object"; exit 1; fi
	@echo "selftest: check_log.py caught the unmatched SDC object"
	@grep "^selftest:" $(FLOW_LOGS)/selftest.log

# global routing estimate of the placement, outside CI
flow-congestion: $(BLOCK_BUILD)/3_place.odb
	$(call run_stage,congestion,$(RUN_OR) flow/scripts/congestion.tcl)
	@sed -n "/Final congestion report/,/^Total/p" $(FLOW_LOGS)/congestion.log | grep . || { echo "[flow] no congestion report in the log"; exit 1; }
