# Revision B: resynthesis for equivalence, and the physical ECO on the base's routed database

ECO_BUILD   := $(BUILD)/revb
ECO_CONFIG  := signoff/rbu_eco.toml
ECO_JSON    := eco/design.json
BASE_ODB    ?= $(BLOCK_BUILD)/5_recover.odb
BASE_SPEF   ?= $(BASE_ODB:.odb=.spef)
ECO_MOVE_LIMIT ?= 300
ECO_HOLD_MARGIN_PS ?= 25
# kill paths are repaired to this much over their output delay at ss, on placement estimates:
# the release's 100 ps for revision B, 18 ps that the estimates read too fast and 17 ps of margin
ECO_KILL_GUARD_PS ?= 135
ECO_SIGS    := $(ECO_BUILD)/signatures
ECO_RUN     := FLOW_RESULTS=$(ECO_BUILD) FLOW_REPORTS=$(ECO_BUILD)/reports FLOW_LOGS=$(ECO_BUILD)/logs

.PHONY: revb-synth eco eco-report eco-finish eco-gds eco-signoff eco-cases

# The submake of revb-synth runs the flow with BLOCK_BUILD in this folder,
# where the stage rules below would clash with the flow's own.
ifneq ($(abspath $(BLOCK_BUILD)),$(abspath $(ECO_BUILD)))

# stage runner with its log under the revision's own folder
define eco_stage
	@mkdir -p $(ECO_BUILD)/reports $(ECO_BUILD)/logs
	@echo "[eco] $(1) started $$(date +%H:%M:%S)"
	@start=$$(date +%s); $(2) > $(ECO_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -40 $(ECO_BUILD)/logs/$(1).log; echo "[eco] $(1) failed, log $(ECO_BUILD)/logs/$(1).log"; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" > $(ECO_BUILD)/logs/$(1).time
	@echo "[eco] $(1) done in $$(cut -d' ' -f2- $(ECO_BUILD)/logs/$(1).time)"
endef

# The flow's own synthesis on the patched copy, for files.synth of the ECO's sign-off
revb-synth: revb-src
	$(MAKE) --no-print-directory synth BLOCK_BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_JSON)

eco:        $(ECO_BUILD)/5_eco.odb $(ECO_BUILD)/reports/5_eco.timing.txt
eco-finish: $(ECO_BUILD)/6_final.odb
eco-gds:    $(ECO_BUILD)/final.gds

$(ECO_SIGS)/eco.sig: FORCE
	@test -f $(BASE_ODB) && test -f $(BASE_SPEF) || { echo "[eco] no base database $(BASE_ODB) or $(BASE_SPEF)"; exit 1; }
	@$(STAMP) $@ $(BASE_ODB) $(BASE_SPEF) $(SDC_FUNC) $(SDC_SHIFT) flow/scripts/eco.tcl flow/scripts/eco_edit.tcl flow/scripts/pin_pockets.tcl \
	  flow/scripts/strips.tcl flow/scripts/clock.tcl flow/scripts/corners.tcl \
	  flow/scripts/report.tcl flow/scripts/checks.tcl $(COMMON_SCRIPTS) \
	  -- MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) MIN_CLOCK_LAYER=$(MIN_CLOCK_LAYER) \
	  GRT_ADJUSTMENT=$(GRT_ADJUSTMENT) GRT_LAYER_ADJUSTMENTS="$(GRT_LAYER_ADJUSTMENTS)" \
	  POSTROUTE_DRT_END_ITERATION=$(POSTROUTE_DRT_END_ITERATION) ECO_MOVE_LIMIT=$(ECO_MOVE_LIMIT) \
	  ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) ECO_KILL_GUARD_PS=$(ECO_KILL_GUARD_PS) PLACE_VT="$(PLACE_VT)" RECOVER_VT="$(RECOVER_VT)"

$(ECO_SIGS)/eco_report.sig: $(ECO_BUILD)/5_eco.odb FORCE
	@$(STAMP) $@ $< $(ECO_BUILD)/5_eco.spef $(BASE_ODB) $(BASE_SPEF) $(SDC_FUNC) $(SDC_SHIFT) flow/scripts/eco_report.tcl \
	  flow/scripts/report.tcl flow/scripts/platform.tcl -- PLACE_VT="$(PLACE_VT)" RECOVER_VT="$(RECOVER_VT)"

$(ECO_SIGS)/eco_finish.sig: $(ECO_BUILD)/5_eco.odb $(ECO_BUILD)/reports/5_eco.timing.txt FORCE
	@$(STAMP) $@ $< flow/scripts/finish.tcl flow/scripts/checks.tcl $(COMMON_SCRIPTS) \
	  -- FILL_CELLS="$(FILL_CELLS)" PLACE_VT="$(PLACE_VT)" RECOVER_VT="$(RECOVER_VT)"

$(ECO_SIGS)/eco_gds.sig: $(ECO_BUILD)/6_final.odb FORCE
	@$(STAMP) $@ $< flow/scripts/stream.py $(STREAM_LEFS) $(STREAM_GDS) $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -- GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)"

# The edit, placement and routing, with the stage's own gates
$(ECO_BUILD)/5_eco.odb: $(ECO_SIGS)/eco.sig
	$(call eco_stage,5_eco,$(ECO_RUN) FLOW_ECO_BASE_ODB=$(abspath $(BASE_ODB)) FLOW_ECO_BASE_SPEF=$(abspath $(BASE_SPEF)) \
	  FLOW_ECO_MOVE_LIMIT=$(ECO_MOVE_LIMIT) FLOW_ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) \
	  FLOW_ECO_KILL_GUARD_PS=$(ECO_KILL_GUARD_PS) $(RUN_OR) flow/scripts/eco.tcl)
	@$(CHECKLOG) $(ECO_BUILD)/logs/5_eco.log || { mv $@ $(@:.odb=.failed.odb); exit 1; }
	@cat $(ECO_BUILD)/reports/5_eco.corners.txt

# Every mode at SS, TT and FF, on the base's extraction and on the ECO's.
# Only the ECO's figures are gated, and the table is written only when they pass.
eco_report = $(call eco_stage,5_eco_report_$(1)_$(2),$(ECO_RUN) FLOW_ECO_REPORT_NAME=$(1) FLOW_MODE=$(2) \
  FLOW_MODE_SDC=$(abspath $(3)) FLOW_ECO_REPORT_ODB=$(abspath $(4)) FLOW_ECO_REPORT_SPEF=$(abspath $(5)) \
  FLOW_ECO_REPORT_GATE=$(6) $(RUN_OR) flow/scripts/eco_report.tcl)

$(ECO_BUILD)/reports/5_eco.timing.txt: $(ECO_SIGS)/eco_report.sig
	@rm -f $@
	$(call eco_report,base,func,$(SDC_FUNC),$(BASE_ODB),$(BASE_SPEF),0)
	$(call eco_report,base,shift,$(SDC_SHIFT),$(BASE_ODB),$(BASE_SPEF),0)
	$(call eco_report,eco,func,$(SDC_FUNC),$(ECO_BUILD)/5_eco.odb,$(ECO_BUILD)/5_eco.spef,1)
	$(call eco_report,eco,shift,$(SDC_SHIFT),$(ECO_BUILD)/5_eco.odb,$(ECO_BUILD)/5_eco.spef,1)
	@cat $(ECO_BUILD)/reports/5_eco.timing_{base,eco}.{func,shift}.txt > $@.partial && mv $@.partial $@
	@cat $@

eco-report: $(ECO_BUILD)/reports/5_eco.timing.txt

$(ECO_BUILD)/6_final.odb: $(ECO_SIGS)/eco_finish.sig
	$(call eco_stage,6_final,$(ECO_RUN) FLOW_FINISH_INPUT=5_eco $(RUN_OR) flow/scripts/finish.tcl)
	@$(CHECKLOG) $(ECO_BUILD)/logs/6_final.log || { mv $@ $(@:.odb=.failed.odb); exit 1; }

$(ECO_BUILD)/final.gds: $(ECO_SIGS)/eco_gds.sig
	$(call eco_stage,6_gds,$(PYTHON_EXE) flow/scripts/stream.py --def $(ECO_BUILD)/final.def --top $(DESIGN) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(STREAM_LEFS) --gds $(STREAM_GDS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@)
	@tail -3 $(ECO_BUILD)/logs/6_gds.log

# Sign-off of revision B and the project's own checks on its final database and views
ECO_VIEWS := VIEWS_FROM=$(ECO_BUILD) VIEWS_SPEF=$(ECO_BUILD)/5_eco.spef VIEWS_CONFIG=$(ECO_CONFIG)

eco-signoff: $(ECO_BUILD)/final.gds revb-synth
	@mkdir -p $(ECO_BUILD)/logs
	@$(call own_checks_init,$(ECO_BUILD)/logs/checks.txt); \
	$(MAKE) --no-print-directory views $(ECO_VIEWS); note views $$?; \
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/revb 2>&1 \
	  | tee $(ECO_BUILD)/logs/signoff.log; note signoff $$?; \
	ODB=$(ECO_BUILD)/6_final.odb FLOORPLAN_ODB=$(dir $(BASE_ODB))2_floorplan.odb \
	  CORE_UTILIZATION=$(CORE_UTILIZATION) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl 2>&1 \
	  | tee $(ECO_BUILD)/logs/check_floorplan.log; note check-floorplan $$?; \
	ODB=$(ECO_BUILD)/6_final.odb $(OPENROAD) -exit -no_init scripts/vt_mix.tcl 2>&1 \
	  | tee $(ECO_BUILD)/logs/vt_mix.log; note vt-mix $$?; \
	ODB=$(ECO_BUILD)/6_final.odb $(OPENROAD) -exit -no_init scripts/check_spares.tcl 2>&1 \
	  | tee $(ECO_BUILD)/logs/check_spares.log; note spares $$?; \
	$(PYTHON_EXE) scripts/check_m7_bands.py $(ECO_BUILD)/final.gds --top $(DESIGN) 2>&1 \
	  | tee $(ECO_BUILD)/logs/check_m7_bands.log; note m7-bands $$?; \
	ODB=$(ECO_BUILD)/6_final.odb START_ODB=$(BASE_ODB) $(OPENROAD) -exit -no_init scripts/check_macros_frozen.tcl 2>&1 \
	  | tee $(ECO_BUILD)/logs/check_macros_frozen.log; note macros-frozen $$?; \
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(ECO_BUILD)/6_final.odb SCAN_DIR=$(ECO_BUILD)/scan; note scan-shift $$?; \
	$(MAKE) --no-print-directory xcheck XCHECK_DESIGN=$(ECO_JSON) XCHECK_DIR=$(ECO_BUILD)/xcheck; note xcheck $$?; \
	$(MAKE) --no-print-directory views-check $(ECO_VIEWS) 2>&1 | tee $(ECO_BUILD)/logs/views_check.log; note views-check $$?; \
	$(MAKE) --no-print-directory abstract-check ABSTRACT_LEFS=$(ECO_BUILD)/views/$(DESIGN).lef ABSTRACT_DIR=$(BUILD)/abstract/revb 2>&1 \
	  | tee $(ECO_BUILD)/logs/abstract_check.log; note abstract-check $$?; \
	$(MAKE) --no-print-directory abstract-pins PINS_LEFS=$(ECO_BUILD)/views/$(DESIGN).lef PINS_DIR=$(BUILD)/abstract-pins/revb 2>&1 \
	  | tee $(ECO_BUILD)/logs/abstract_pins.log; note abstract-pins $$?; \
	cat $(ECO_BUILD)/logs/checks.txt; exit $$status

# The macro check must fail on a copy of the final database with moved macros.
eco-cases: $(ECO_BUILD)/6_final.odb
	@mkdir -p $(ECO_BUILD)/cases
	@ODB_IN=$< ODB_OUT=$(ECO_BUILD)/cases/eco_macro_moved.odb $(OPENROAD) -exit -no_init tests/cases/eco_macro_moved.tcl \
	  > $(ECO_BUILD)/cases/eco_macro_moved.log 2>&1 || { echo "eco-cases: FAIL, the case did not build"; exit 1; }
	@if ODB=$(ECO_BUILD)/cases/eco_macro_moved.odb START_ODB=$(BASE_ODB) $(OPENROAD) -exit -no_init \
	  scripts/check_macros_frozen.tcl > $(ECO_BUILD)/cases/check_macros_frozen.log 2>&1; then \
	  echo "eco-cases: FAIL, check_macros_frozen.tcl passed moved macros"; exit 1; fi
	@grep "^macros-frozen" $(ECO_BUILD)/cases/check_macros_frozen.log
	@grep -q "^macros-frozen: FAIL" $(ECO_BUILD)/cases/check_macros_frozen.log \
	  || { echo "eco-cases: FAIL, the check stopped without its verdict"; exit 1; }
	@echo "eco-cases: pass, check_macros_frozen.tcl caught the moved macros"

endif
