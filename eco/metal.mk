# Revision C: the metal-only edit on revision B's final database

METAL_BASE_ODB     ?= $(ECO_BUILD)/6_final.odb
METAL_DATA_DELAYS  ?= 2
METAL_BOTTOM_LAYER ?= M2
METAL_TOP_LAYER    ?= M4
# held metal up to the top layer is mirrored as routing obstructions in the
# routing session (0: not)
METAL_MIRROR ?= 1
METAL_SIGS  := $(REVC_BUILD)/signatures
METAL_RUN   := FLOW_RESULTS=$(REVC_BUILD) FLOW_REPORTS=$(REVC_BUILD)/reports FLOW_LOGS=$(REVC_BUILD)/logs \
  METAL_BASE_ODB=$(abspath $(METAL_BASE_ODB)) METAL_EDITED_ODB=$(REVC_BUILD)/5_metal_edit.odb \
  METAL_NETS=$(REVC_BUILD)/reports/metal_nets.txt METAL_SCRATCH_ODB=$(REVC_BUILD)/5_metal_held.odb \
  METAL_ROUTED_ODB=$(REVC_BUILD)/5_metal_routed.odb METAL_SPLICED_ODB=$(REVC_BUILD)/6_metal_spliced.odb \
  METAL_CHECK_BOXES=$(REVC_BUILD)/reports/metal_check_boxes.txt \
  METAL_RESULT_ODB=$(REVC_BUILD)/6_final.odb \
  METAL_ROUTE_NETS=$(REVC_BUILD)/reports/metal_route_nets.txt METAL_KEPT=$(REVC_BUILD)/reports/metal_kept.json \
  METAL_DATA_DELAYS=$(METAL_DATA_DELAYS) METAL_BOTTOM_LAYER=$(METAL_BOTTOM_LAYER) METAL_TOP_LAYER=$(METAL_TOP_LAYER) \
  METAL_MIRROR=$(METAL_MIRROR)

.PHONY: revc-edit revc-route revc-report revc-gds revc-signoff revc-check-case

ifneq ($(abspath $(BLOCK_BUILD)),$(abspath $(REVC_BUILD)))

define metal_stage
	@mkdir -p $(REVC_BUILD)/reports $(REVC_BUILD)/logs
	@echo "[revc] $(1) started $$(date +%H:%M:%S)"
	@start=$$(date +%s); $(2) > $(REVC_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -40 $(REVC_BUILD)/logs/$(1).log; echo "[revc] $(1) failed, log $(REVC_BUILD)/logs/$(1).log"; exit 1; }; \
	  echo "$(1) $$(( $$(date +%s) - start )) s" > $(REVC_BUILD)/logs/$(1).time
	@echo "[revc] $(1) done in $$(cut -d' ' -f2- $(REVC_BUILD)/logs/$(1).time)"
endef

revc-edit:   $(REVC_BUILD)/5_metal_edit.odb
revc-route:  $(REVC_BUILD)/6_final.odb
revc-report: $(REVC_BUILD)/reports/6_revc.timing.txt
revc-gds:    $(REVC_BUILD)/final.gds

$(METAL_SIGS)/edit.sig: $(METAL_BASE_ODB) FORCE
	@test -f $(METAL_BASE_ODB) || { echo "[revc] no base database $(METAL_BASE_ODB)"; exit 1; }
	@$(STAMP) $@ $(METAL_BASE_ODB) flow/scripts/metal_edit.tcl flow/scripts/eco_edit.tcl \
	  -- METAL_DATA_DELAYS=$(METAL_DATA_DELAYS)

$(METAL_SIGS)/route.sig: $(REVC_BUILD)/5_metal_edit.odb FORCE
	@$(STAMP) $@ $< $(REVC_BUILD)/reports/metal_nets.txt flow/scripts/metal_hold.py flow/scripts/metal_wires.py flow/scripts/metal_route.tcl flow/scripts/pin_pockets.tcl \
	  flow/scripts/metal_splice.py flow/scripts/metal_check.tcl flow/scripts/metal_extract.tcl \
	  -- METAL_BOTTOM_LAYER=$(METAL_BOTTOM_LAYER) METAL_TOP_LAYER=$(METAL_TOP_LAYER) METAL_MIRROR=$(METAL_MIRROR) \
	  POSTROUTE_DRT_END_ITERATION=$(POSTROUTE_DRT_END_ITERATION)

$(METAL_SIGS)/report.sig: $(REVC_BUILD)/6_final.odb FORCE
	@$(STAMP) $@ $< $(REVC_BUILD)/6_final.spef $(REVC_BUILD)/reports/metal_edit.txt $(SDC_FUNC) $(SDC_SHIFT) \
	  flow/scripts/eco_report.tcl flow/scripts/metal_paths.tcl \
	  flow/scripts/report.tcl flow/scripts/platform.tcl -- PLACE_VT="$(PLACE_VT)" RECOVER_VT="$(RECOVER_VT)"

$(METAL_SIGS)/gds.sig: $(REVC_BUILD)/6_final.odb FORCE
	@$(STAMP) $@ $< $(REVC_BUILD)/final.def flow/scripts/stream.py $(STREAM_LEFS) $(STREAM_GDS) \
	  $(PLATFORM_DIR)/KLayout/asap7.lyt -- GDS_ALLOW_EMPTY="$(GDS_ALLOW_EMPTY)"

# connections only
$(REVC_BUILD)/5_metal_edit.odb: $(METAL_SIGS)/edit.sig
	$(call metal_stage,5_metal_edit,$(METAL_RUN) $(OPENROAD) -exit -no_init flow/scripts/metal_edit.tcl)
	@cat $(REVC_BUILD)/reports/metal_edit.txt

# The changed nets are routed with every other net held, and their wires are
# spliced into the edited layout.
$(REVC_BUILD)/6_final.odb: $(METAL_SIGS)/route.sig
	@rm -f $@
	$(call metal_stage,5_metal_hold,$(METAL_RUN) $(OPENROAD) -python -exit flow/scripts/metal_hold.py)
	$(call metal_stage,5_metal_route,$(METAL_RUN) FLOW_THREADS=$(THREADS) \
	  FLOW_POSTROUTE_DRT_END_ITERATION=$(POSTROUTE_DRT_END_ITERATION) $(OPENROAD) -exit -no_init flow/scripts/metal_route.tcl)
	$(call metal_stage,6_metal_splice,$(METAL_RUN) $(OPENROAD) -python -exit flow/scripts/metal_splice.py)
	$(call metal_stage,6_metal_check,$(METAL_RUN) FLOW_THREADS=$(THREADS) $(OPENROAD) -exit -no_init flow/scripts/metal_check.tcl)
	$(call metal_stage,6_metal_extract,$(METAL_RUN) FLOW_HOME=$(FLOW_HOME) $(OPENROAD) -exit -no_init flow/scripts/metal_extract.tcl)
	@grep "^metal" $(REVC_BUILD)/logs/5_metal_*.log $(REVC_BUILD)/logs/6_metal_splice.log $(REVC_BUILD)/logs/6_metal_check.log

# The route's rule check, seen to fail on a bad input: the same edit routed
# without the mirrored obstructions, which leaves corner-spacing markers
# between the routed nets and held neighbours on M3.
revc-check-case:
	@rm -rf $(BUILD)/revc-nomirror; mkdir -p $(BUILD)/revc-nomirror
	@if $(MAKE) --no-print-directory revc-route REVC_BUILD=$(BUILD)/revc-nomirror METAL_MIRROR=0 \
	  > $(BUILD)/revc-nomirror/make.log 2>&1; then \
	  echo "[revc] check case: the route's check passed a layout routed without mirrors"; exit 1; fi
	@grep -q "markers on changed nets" $(BUILD)/revc-nomirror/logs/6_metal_check.log \
	  || { tail -20 $(BUILD)/revc-nomirror/make.log; echo "[revc] check case: the run failed elsewhere"; exit 1; }
	@grep "^metal check" $(BUILD)/revc-nomirror/logs/6_metal_check.log
	@echo "[revc] check case: the route's check fails on a layout routed without mirrors, as it should"

# both modes at SS, TT and FF on the extraction, gated
$(REVC_BUILD)/reports/6_revc.timing.txt: $(METAL_SIGS)/report.sig
	@rm -f $@
	$(call metal_stage,6_revc_report_func,$(METAL_RUN) FLOW_THREADS=$(THREADS) FLOW_ECO_REPORT_NAME=revc FLOW_MODE=func \
	  FLOW_MODE_SDC=$(abspath $(SDC_FUNC)) FLOW_ECO_REPORT_ODB=$(REVC_BUILD)/6_final.odb \
	  FLOW_ECO_REPORT_SPEF=$(REVC_BUILD)/6_final.spef FLOW_ECO_REPORT_GATE=1 $(OPENROAD) -exit -no_init flow/scripts/eco_report.tcl)
	$(call metal_stage,6_revc_report_shift,$(METAL_RUN) FLOW_THREADS=$(THREADS) FLOW_ECO_REPORT_NAME=revc FLOW_MODE=shift \
	  FLOW_MODE_SDC=$(abspath $(SDC_SHIFT)) FLOW_ECO_REPORT_ODB=$(REVC_BUILD)/6_final.odb \
	  FLOW_ECO_REPORT_SPEF=$(REVC_BUILD)/6_final.spef FLOW_ECO_REPORT_GATE=1 $(OPENROAD) -exit -no_init flow/scripts/eco_report.tcl)
	$(call metal_stage,6_revc_paths_func,$(METAL_RUN) FLOW_THREADS=$(THREADS) FLOW_MODE=func \
	  FLOW_MODE_SDC=$(abspath $(SDC_FUNC)) $(OPENROAD) -exit -no_init flow/scripts/metal_paths.tcl)
	$(call metal_stage,6_revc_paths_shift,$(METAL_RUN) FLOW_THREADS=$(THREADS) FLOW_MODE=shift \
	  FLOW_MODE_SDC=$(abspath $(SDC_SHIFT)) $(OPENROAD) -exit -no_init flow/scripts/metal_paths.tcl)
	@cat $(REVC_BUILD)/reports/5_eco.timing_revc.{func,shift}.txt $(REVC_BUILD)/reports/6_revc.endpoints.{func,shift}.txt \
	  > $@.partial && mv $@.partial $@
	@cat $@

$(REVC_BUILD)/final.gds: $(METAL_SIGS)/gds.sig
	$(call metal_stage,6_gds,$(PYTHON_EXE) flow/scripts/stream.py --def $(REVC_BUILD)/final.def --top $(DESIGN) \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --lef $(STREAM_LEFS) --gds $(STREAM_GDS) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@)
	@tail -3 $(REVC_BUILD)/logs/6_gds.log

# Sign-off of revision C and the project's own checks on its final database and views
REVC_VIEWS := VIEWS_FROM=$(REVC_BUILD) VIEWS_SPEF=$(REVC_BUILD)/6_final.spef VIEWS_CONFIG=$(REVC_CONFIG) \
  VIEWS_SAVE=views/revc

revc-signoff: $(REVC_BUILD)/final.gds $(REVC_BUILD)/reports/6_revc.timing.txt revc-synth
	@mkdir -p $(REVC_BUILD)/logs
	@$(call own_checks_init,$(REVC_BUILD)/logs/checks.txt); \
	$(MAKE) --no-print-directory views $(REVC_VIEWS); note views $$?; \
	$(SIGNOFF) run $(REVC_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/revc 2>&1 \
	  | tee $(REVC_BUILD)/logs/signoff.log; note signoff $$?; \
	ODB=$(REVC_BUILD)/6_final.odb FLOORPLAN_ODB=$(BLOCK_BUILD)/2_floorplan.odb \
	  CORE_UTILIZATION=$(CORE_UTILIZATION) MIN_ROUTING_LAYER=$(MIN_ROUTING_LAYER) \
	  MAX_ROUTING_LAYER=$(MAX_ROUTING_LAYER) $(OPENROAD) -exit -no_init scripts/check_floorplan.tcl 2>&1 \
	  | tee $(REVC_BUILD)/logs/check_floorplan.log; note check-floorplan $$?; \
	ODB=$(REVC_BUILD)/6_final.odb $(OPENROAD) -exit -no_init scripts/vt_mix.tcl 2>&1 \
	  | tee $(REVC_BUILD)/logs/vt_mix.log; note vt-mix $$?; \
	$(PYTHON_EXE) scripts/check_m7_bands.py $(REVC_BUILD)/final.gds --top $(DESIGN) 2>&1 \
	  | tee $(REVC_BUILD)/logs/check_m7_bands.log; note m7-bands $$?; \
	ODB=$(REVC_BUILD)/6_final.odb START_ODB=$(METAL_BASE_ODB) $(OPENROAD) -exit -no_init scripts/check_macros_frozen.tcl 2>&1 \
	  | tee $(REVC_BUILD)/logs/check_macros_frozen.log; note macros-frozen $$?; \
	ODB=$(REVC_BUILD)/6_final.odb SPARES_USED=$(REVC_BUILD)/reports/metal_edit.txt $(OPENROAD) -exit -no_init \
	  scripts/check_spares.tcl 2>&1 | tee $(REVC_BUILD)/logs/check_spares.log; note spares $$?; \
	$(MAKE) --no-print-directory scan-shift SCAN_ODB=$(REVC_BUILD)/6_final.odb SCAN_DIR=$(REVC_BUILD)/scan; note scan-shift $$?; \
	$(MAKE) --no-print-directory xcheck XCHECK_DESIGN=$(REVC_JSON) XCHECK_DIR=$(REVC_BUILD)/xcheck; note xcheck $$?; \
	$(MAKE) --no-print-directory views-check $(REVC_VIEWS) 2>&1 | tee $(REVC_BUILD)/logs/views_check.log; note views-check $$?; \
	$(MAKE) --no-print-directory abstract-check ABSTRACT_LEFS=$(REVC_BUILD)/views/$(DESIGN).lef ABSTRACT_DIR=$(BUILD)/abstract/revc 2>&1 \
	  | tee $(REVC_BUILD)/logs/abstract_check.log; note abstract-check $$?; \
	$(MAKE) --no-print-directory abstract-pins PINS_LEFS=$(REVC_BUILD)/views/$(DESIGN).lef PINS_DIR=$(BUILD)/abstract-pins/revc 2>&1 \
	  | tee $(REVC_BUILD)/logs/abstract_pins.log; note abstract-pins $$?; \
	cat $(REVC_BUILD)/logs/checks.txt; exit $$status

endif
