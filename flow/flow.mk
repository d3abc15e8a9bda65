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

# floorplan; the outline is frozen with the RTL. With CORE_AREA and DIE_AREA
# empty it is sized from the synthesis area at CORE_UTILIZATION and CORE_ASPECT.
CORE_UTILIZATION ?= 53
CORE_ASPECT      ?= 2.0
CORE_AREA        ?= 0.864 1.080 101.952 204.120
DIE_AREA         ?= 0 0 102.816 205.2

# placement and routing layers
MIN_ROUTING_LAYER ?= M2
MAX_ROUTING_LAYER ?= M7
PLACE_VT        ?= L SL
# read by every stage, used only by the recovery stage
RECOVER_VT      ?= R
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
export FLOW_RECOVER_VT=$(RECOVER_VT)
export FLOW_LIBERTY=$(BUILD)/liberty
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
	  DIE_AREA="$(DIE_AREA)" PLACE_VT="$(PLACE_VT)" RECOVER_VT="$(RECOVER_VT)"

$(SIGS)/global.sig: $(BLOCK_BUILD)/2_floorplan.odb FORCE
	@$(STAMP) $@ $< $(SDC_FUNC) flow/scripts/global_place.tcl flow/scripts/scan.tcl flow/scripts/checks.tcl \
	  $(COMMON_SCRIPTS) -- PLACE_DENSITY=$(PLACE_DENSITY) SCAN_CHAINS=$(SCAN_CHAINS) \
	  SCAN_SYNC_PATTERN="$(SCAN_SYNC_PATTERN)" PLACE_VT="$(PLACE_VT)" RECOVER_VT="$(RECOVER_VT)"

$(SIGS)/place.sig: $(BLOCK_BUILD)/3_1_global.odb FORCE
	@$(STAMP) $@ $< $(SDC_FUNC) flow/scripts/place.tcl flow/scripts/spares.tcl flow/scripts/scan.tcl flow/scripts/strips.tcl \
	  flow/scripts/report.tcl flow/scripts/checks.tcl $(COMMON_SCRIPTS) \
	  -- PLACE_REPAIR=$(PLACE_REPAIR) PLACE_VT="$(PLACE_VT)" RECOVER_VT="$(RECOVER_VT)" SCAN_SYNC_PATTERN="$(SCAN_SYNC_PATTERN)"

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
# on the unmatched SDC object that the test leaves in its log and on a
# pin without an access point that no stage answered (tests/cases/check_log)
flow-selftest: $(BLOCK_BUILD)/2_floorplan.odb
	$(call run_stage,selftest,$(RUN_OR) flow/scripts/selftest.tcl)
	@if $(CHECKLOG) $(FLOW_LOGS)/selftest.log > /dev/null; then \
	  echo "[flow] check_log.py missed the unmatched SDC object"; exit 1; fi
	@echo "selftest: check_log.py caught the unmatched SDC object"
	@test -f tests/cases/check_log/handled.txt && test -f tests/cases/check_log/unhandled.txt \
	  || { echo "[flow] the cases in tests/cases/check_log are missing"; exit 1; }
	@$(CHECKLOG) tests/cases/check_log/handled.txt > /dev/null || { echo "[flow] check_log.py failed a DRT-1231 that the stage answered"; exit 1; }
	@if $(CHECKLOG) tests/cases/check_log/unhandled.txt > /dev/null; then \
	  echo "[flow] check_log.py missed an unanswered DRT-1231"; exit 1; fi
	@echo "selftest: check_log.py passed an answered DRT-1231 and caught an unanswered one"
	@grep "^selftest:" $(FLOW_LOGS)/selftest.log

# global routing estimate of the placement, outside CI
flow-congestion: $(BLOCK_BUILD)/3_place.odb
	$(call run_stage,congestion,$(RUN_OR) flow/scripts/congestion.tcl)
	@sed -n "/Final congestion report/,/^Total/p" $(FLOW_LOGS)/congestion.log | grep . || { echo "[flow] no congestion report in the log"; exit 1; }

# Clock tree, routing, fill and GDS

# clock tree and repair after it
CLOCK_BUFFER         ?= BUFx12_ASAP7_75t_L
PORT_BUFFER          ?= BUFx4_ASAP7_75t_L
CTS_CLUSTER_SIZE     ?= 16
CTS_CLUSTER_DIAMETER ?= 20
GATE_GROUP_SIZE      ?= 32
GATE_GROUP_DIAMETER  ?= 30
LEAF_BUFFER          ?= BUFx8_ASAP7_75t_L
ROOT_BUFFER          ?= BUFx24_ASAP7_75t_L
DELAY_BUFFER         ?= BUFx2_ASAP7_75t_L
BALANCE_BUFFER       ?= BUFx4f_ASAP7_75t_L
PORT_EARLY_PS        ?= 30
LEAF_EARLY_PS        ?= 40
HOLD_CELLS           ?= HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
HOLD_MARGIN_PS       ?= 5
ECO_FLOP_CAP_FF      ?= 1.5
CLOCK_SLEW_PS        ?= 60
CLOCK_SPLIT_PS       ?= 50
LEAF_REACH_UM        ?= 5
ECO_REGISTER         ?= u_pipePIPE.mask_copy*

# routing
MIN_CLOCK_LAYER       ?= M4
GRT_ADJUSTMENT        ?= 0.25
GRT_LAYER_ADJUSTMENTS ?=
DRT_END_ITERATION     ?= 64

# post-route repair on the routed database
POSTROUTE_SETUP_MARGIN_PS ?= 10
POSTROUTE_HOLD_MARGIN_PS  ?= 6
POSTROUTE_DRT_END_ITERATION ?= 20

# fill and stream
FILL_CELLS     ?= $(foreach vt,$(PLACE_VT) $(RECOVER_VT),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
PYTHON_EXE     ?= python3
GDS_ALLOW_EMPTY ?= fakeram.*
PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
STREAM_LEFS    := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,$(PLACE_VT) $(RECOVER_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(PLATFORM_DIR)/lef/fakeram7_64x28.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
STREAM_GDS     := $(foreach vt,$(PLACE_VT) $(RECOVER_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

SDC_SHIFT ?= constraints/rbu.shift.sdc

export FLOW_CLOCK_BUFFER=$(CLOCK_BUFFER)
export FLOW_PORT_BUFFER=$(PORT_BUFFER)
export FLOW_CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE)
export FLOW_CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER)
export FLOW_GATE_GROUP_SIZE=$(GATE_GROUP_SIZE)
export FLOW_GATE_GROUP_DIAMETER=$(GATE_GROUP_DIAMETER)
export FLOW_LEAF_BUFFER=$(LEAF_BUFFER)
export FLOW_ROOT_BUFFER=$(ROOT_BUFFER)
export FLOW_DELAY_BUFFER=$(DELAY_BUFFER)
export FLOW_BALANCE_BUFFER=$(BALANCE_BUFFER)
export FLOW_PORT_EARLY_PS=$(PORT_EARLY_PS)
export FLOW_LEAF_EARLY_PS=$(LEAF_EARLY_PS)
export FLOW_HOLD_CELLS=$(HOLD_CELLS)
export FLOW_HOLD_MARGIN_PS=$(HOLD_MARGIN_PS)
export FLOW_ECO_FLOP_CAP_FF=$(ECO_FLOP_CAP_FF)
export FLOW_CLOCK_SLEW_PS=$(CLOCK_SLEW_PS)
export FLOW_CLOCK_SPLIT_PS=$(CLOCK_SPLIT_PS)
export FLOW_LEAF_REACH_UM=$(LEAF_REACH_UM)
export FLOW_ECO_REGISTER=$(ECO_REGISTER)
export FLOW_MIN_CLOCK_LAYER=$(MIN_CLOCK_LAYER)
export FLOW_GRT_ADJUSTMENT=$(GRT_ADJUSTMENT)
export FLOW_GRT_LAYER_ADJUSTMENTS=$(GRT_LAYER_ADJUSTMENTS)
export FLOW_DRT_END_ITERATION=$(DRT_END_ITERATION)
export FLOW_POSTROUTE_SETUP_MARGIN_PS=$(POSTROUTE_SETUP_MARGIN_PS)
export FLOW_POSTROUTE_HOLD_MARGIN_PS=$(POSTROUTE_HOLD_MARGIN_PS)
export FLOW_POSTROUTE_DRT_END_ITERATION=$(POSTROUTE_DRT_END_ITERATION)
export FLOW_SHIFT_SDC=$(abspath $(SDC_SHIFT))
export FLOW_FILL_CELLS=$(FILL_CELLS)

.PHONY: cts route postroute finish gds base-signoff

cts:    $(BLOCK_BUILD)/4_cts.odb
route:  $(BLOCK_BUILD)/5_route.odb
postroute: $(BLOCK_BUILD)/5_postroute.odb
finish: $(BLOCK_BUILD)/6_final.odb
gds:    $(BLOCK_BUILD)/final.gds

$(SIGS)/cts.sig: $(BLOCK_BUILD)/3_place.odb FORCE
	@$(STAMP) $@ $< $(SDC_FUNC) $(SDC_SHIFT) flow/scripts/cts.tcl flow/scripts/clock.tcl flow/scripts/scan.tcl flow/scripts/strips.tcl flow/scripts/corners.tcl \
	  flow/scripts/modes.tcl flow/scripts/report.tcl flow/scripts/checks.tcl $(COMMON_SCRIPTS) \
	  -- CLOCK_BUFFER=$(CLOCK_BUFFER) PORT_BUFFER=$(PORT_BUFFER) CTS_CLUSTER_SIZE=$(CTS_CLUSTER_SIZE) \
	  CTS_CLUSTER_DIAMETER=$(CTS_CLUSTER_DIAMETER) GATE_GROUP_SIZE=$(GATE_GROUP_SIZE) \
	  GATE_GROUP_DIAMETER=$(GATE_GROUP_DIAMETER) \
	  LEAF_BUFFER=$(LEAF_BUFFER) ROOT_BUFFER=$(ROOT_BUFFER) DELAY_BUFFER=$(DELAY_BUFFER) BALANCE_BUFFER=$(BALANCE_BUFFER) PORT_EARLY_PS=$(PORT_EARLY_PS) LEAF_EARLY_PS=$(LEAF_EARLY_PS) \
	  SCAN_CHAINS=$(SCAN_CHAINS) SCAN_SYNC_PATTERN="$(SCAN_SYNC_PATTERN)" HOLD_CELLS="$(HOLD_CELLS)" HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) \
	  ECO_FLOP_CAP_FF=$(ECO_FLOP_CAP_FF) CLOCK_SLEW_PS=$(CLOCK_SLEW_PS) CLOCK_SPLIT_PS=$(CLOCK_SPLIT_PS) LEAF_REACH_UM=$(LEAF_REACH_UM) ECO_REGISTER="$(ECO_REGISTER)" PLACE_VT="$(PLACE_VT)" RECOVER_VT="$(RECOVER_VT)"

$(SIGS)/route.sig: $(BLOCK_BUILD)/4_cts.odb FORCE
	@$(STAMP) $@ $< $(SDC_FUNC) $(SDC_SHIFT) flow/scripts/route.tcl flow/scripts/strips.tcl flow/scripts/corners.tcl flow/scripts/modes.tcl \
	  flow/scripts/report.tcl flow/scripts/checks.tcl $(COMMON_SCRIPTS) \
	  -- MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) MIN_CLOCK_LAYER=$(MIN_CLOCK_LAYER) \
	  GRT_ADJUSTMENT=$(GRT_ADJUSTMENT) GRT_LAYER_ADJUSTMENTS="$(GRT_LAYER_ADJUSTMENTS)" \
	  DRT_END_ITERATION=$(DRT_END_ITERATION) HOLD_CELLS="$(HOLD_CELLS)" HOLD_MARGIN_PS=$(HOLD_MARGIN_PS) \
	  PLACE_VT="$(PLACE_VT)" RECOVER_VT="$(RECOVER_VT)"

$(SIGS)/postroute.sig: $(BLOCK_BUILD)/5_route.odb FORCE
	@$(STAMP) $@ $< $(BLOCK_BUILD)/5_route.spef $(SDC_FUNC) $(SDC_SHIFT) flow/scripts/postroute.tcl flow/scripts/strips.tcl flow/scripts/corners.tcl \
	  flow/scripts/modes.tcl flow/scripts/report.tcl flow/scripts/checks.tcl $(COMMON_SCRIPTS) \
	  -- MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) MIN_CLOCK_LAYER=$(MIN_CLOCK_LAYER) \
	  GRT_ADJUSTMENT=$(GRT_ADJUSTMENT) GRT_LAYER_ADJUSTMENTS="$(GRT_LAYER_ADJUSTMENTS)" \
	  DRT_END_ITERATION=$(DRT_END_ITERATION) HOLD_CELLS="$(HOLD_CELLS)" POSTROUTE_SETUP_MARGIN_PS=$(POSTROUTE_SETUP_MARGIN_PS) \
	  POSTROUTE_HOLD_MARGIN_PS=$(POSTROUTE_HOLD_MARGIN_PS) \
	  POSTROUTE_DRT_END_ITERATION=$(POSTROUTE_DRT_END_ITERATION) PLACE_VT="$(PLACE_VT)" RECOVER_VT="$(RECOVER_VT)"

$(SIGS)/finish.sig: $(BLOCK_BUILD)/5_recover.odb FORCE
	@$(STAMP) $@ $< flow/scripts/finish.tcl flow/scripts/checks.tcl $(COMMON_SCRIPTS) \
	  -- FILL_CELLS="$(FILL_CELLS)" PLACE_VT="$(PLACE_VT)" RECOVER_VT="$(RECOVER_VT)"

$(SIGS)/gds.sig: $(BLOCK_BUILD)/6_final.odb FORCE
	@$(STAMP) $@ $< flow/scripts/stream.py $(STREAM_LEFS) $(STREAM_GDS) $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -- GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)"

# the shift mode's slack of a stage, beside the functional figures of the stage itself
define mode_report
	$(call run_stage,$(1)_shift,FLOW_MODE_STAGE=$(1) FLOW_MODE=shift FLOW_MODE_SDC=$(abspath $(SDC_SHIFT)) \
	  FLOW_MODE_SPEF=$(2) $(RUN_OR) flow/scripts/modes.tcl)
	@cat $(FLOW_REPORTS)/$(1).shift.corners.txt
endef

$(BLOCK_BUILD)/4_cts.odb: $(SIGS)/cts.sig
	$(call run_stage,4_cts,$(RUN_OR) flow/scripts/cts.tcl)
	@$(CHECKLOG) $(FLOW_LOGS)/4_cts.log || { mv $@ $(@:.odb=.failed.odb); exit 1; }
	@cat $(FLOW_REPORTS)/4_cts.corners.txt $(FLOW_REPORTS)/4_cts.leaf_room.txt
	$(call mode_report,4_cts,)

$(BLOCK_BUILD)/5_route.odb: $(SIGS)/route.sig
	$(call run_stage,5_route,$(RUN_OR) flow/scripts/route.tcl)
	@$(CHECKLOG) $(FLOW_LOGS)/5_route.log || { mv $@ $(@:.odb=.failed.odb); exit 1; }
	@cat $(FLOW_REPORTS)/5_route.corners.txt
	$(call mode_report,5_route,$(BLOCK_BUILD)/5_route.spef)

$(BLOCK_BUILD)/5_postroute.odb: $(SIGS)/postroute.sig
	$(call run_stage,5_postroute,$(RUN_OR) flow/scripts/postroute.tcl)
	@$(CHECKLOG) $(FLOW_LOGS)/5_postroute.log || { mv $@ $(@:.odb=.failed.odb); exit 1; }
	@cat $(FLOW_REPORTS)/5_postroute.corners.txt
	$(call mode_report,5_postroute,$(BLOCK_BUILD)/5_postroute.spef)

$(BLOCK_BUILD)/6_final.odb: $(SIGS)/finish.sig
	$(call run_stage,6_final,$(RUN_OR) flow/scripts/finish.tcl)
	@$(CHECKLOG) $(FLOW_LOGS)/6_final.log || { mv $@ $(@:.odb=.failed.odb); exit 1; }

$(BLOCK_BUILD)/final.gds: $(SIGS)/gds.sig
	$(call run_stage,6_gds,$(PYTHON_EXE) flow/scripts/stream.py --def $(BLOCK_BUILD)/final.def --top $(DESIGN) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(STREAM_LEFS) --gds $(STREAM_GDS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@)
	@tail -3 $(FLOW_LOGS)/6_gds.log

# Revision A to GDS, its sign-off in both modes at every corner, and the
# project's own checks on its final database and views. Every check runs,
# each result goes to checks.txt, and the target fails if any failed.
SIGNOFF        ?= signoff
SIGNOFF_JOBS   ?= 8
SIGNOFF_CONFIG ?= signoff/rbu.toml
SIGNOFF_ARGS   ?=

# note NAME STATUS, inside a recipe that defines status and CHECKS
define own_checks_init
rm -f $(1); status=0; \
note() { if [ "$$2" -eq 0 ]; then echo "$$1 pass" >> $(1); else echo "$$1 FAIL" >> $(1); status=1; fi; }
endef

base-signoff: $(BLOCK_BUILD)/final.gds
	@mkdir -p $(FLOW_LOGS)
	@$(call own_checks_init,$(FLOW_LOGS)/checks.txt); \
	$(MAKE) --no-print-directory views; note views $$?; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) 2>&1 | tee $(FLOW_LOGS)/signoff.log; note signoff $$?; \
	ODB=$(BLOCK_BUILD)/6_final.odb $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl 2>&1 \
	  | tee $(FLOW_LOGS)/check_floorplan.log; note check-floorplan $$?; \
	ODB=$(BLOCK_BUILD)/6_final.odb $(OPENROAD) -exit -no_init scripts/vt_mix.tcl 2>&1 \
	  | tee $(FLOW_LOGS)/vt_mix.log; note vt-mix $$?; \
	ODB=$(BLOCK_BUILD)/6_final.odb $(OPENROAD) -exit -no_init scripts/check_spares.tcl 2>&1 \
	  | tee $(FLOW_LOGS)/check_spares.log; note spares $$?; \
	$(PYTHON_EXE) scripts/check_m7_bands.py $(BLOCK_BUILD)/final.gds --top $(DESIGN) 2>&1 \
	  | tee $(FLOW_LOGS)/check_m7_bands.log; note m7-bands $$?; \
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(BLOCK_BUILD)/6_final.odb; note scan-shift $$?; \
	$(MAKE) --no-print-directory xcheck; note xcheck $$?; \
	$(MAKE) --no-print-directory bench-depths; note bench-depths $$?; \
	$(MAKE) --no-print-directory views-check 2>&1 | tee $(FLOW_LOGS)/views_check.log; note views-check $$?; \
	$(MAKE) --no-print-directory abstract-check ABSTRACT_LEFS=$(VIEWS_DIR)/$(DESIGN).lef ABSTRACT_DIR=$(BUILD)/abstract/rbu 2>&1 \
	  | tee $(FLOW_LOGS)/abstract_check.log; note abstract-check $$?; \
	$(MAKE) --no-print-directory abstract-pins PINS_LEFS=$(VIEWS_DIR)/$(DESIGN).lef PINS_DIR=$(BUILD)/abstract-pins/$(DESIGN) 2>&1 \
	  | tee $(FLOW_LOGS)/abstract_pins.log; note abstract-pins $$?; \
	cat $(FLOW_LOGS)/checks.txt; exit $$status
