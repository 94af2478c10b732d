FLOW_DIR ?= $(BUILD)/flow
NETLIST ?= $(or $(SYNTH_NETLIST),$(BUILD)/synth/$(TOP).v)
FUNC_SDC ?= constraints/$(TOP).func.sdc
GRADE_TCL ?= $(BUILD)/grade/grade.tcl
OPENROAD ?= openroad
export FLOW_DIR NETLIST FUNC_SDC GRADE_TCL

include flow/settings.mk

stage_scripts = flow/libraries.tcl flow/constraints.tcl flow/report.tcl
floorplan_inputs = $(NETLIST) $(FUNC_SDC) $(GRADE_TCL) $(stage_scripts) \
  flow/floorplan.tcl flow/macro_place.tcl flow/scan_swap.tcl flow/pins.tcl flow/taps.tcl
pdn_inputs = $(FUNC_SDC) $(GRADE_TCL) $(stage_scripts) flow/pdn.tcl
global_place_inputs = $(FUNC_SDC) $(GRADE_TCL) $(stage_scripts) flow/global_place.tcl flow/scan_stitch.tcl
place_inputs = $(FUNC_SDC) $(GRADE_TCL) $(stage_scripts) flow/place.tcl
cts_inputs = $(FUNC_SDC) $(GRADE_TCL) $(stage_scripts) flow/cts.tcl
global_route_inputs = $(FUNC_SDC) $(GRADE_TCL) $(stage_scripts) flow/global_route.tcl
detail_route_inputs = $(FUNC_SDC) $(GRADE_TCL) $(stage_scripts) flow/detail_route.tcl

# a stamp holds the checksums of a stage's files and the values of its settings, and is rewritten only
# when they change, so a netlist made again with the same content starts no layout stage
define stamp
	@mkdir -p $(FLOW_DIR)
	@{ sha256sum $(1) && $(foreach name,$(2),echo '$(name)=$($(name))' &&) true; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$@: inputs changed"; fi
endef

define run_stage
	@echo "layout stage $(2)"
	@$(PNR) flow/$(1).tcl > $(FLOW_DIR)/$(2).log 2>&1 || \
	  { tail -n 40 $(FLOW_DIR)/$(2).log; rm -f $(FLOW_DIR)/$(2).odb $(FLOW_DIR)/$(2).def; exit 1; }
	@cat $(FLOW_DIR)/$(2).rpt
endef

.PHONY: floorplan pdn global-place place cts global-route route check-floorplan check-floorplan-selftest picture flow-always
flow-always:

$(FLOW_DIR)/1_floorplan.stamp: flow-always | $(NETLIST) $(FUNC_SDC) $(GRADE_TCL)
	$(call stamp,$(floorplan_inputs),$(floorplan_settings))
$(FLOW_DIR)/2_pdn.stamp: flow-always | $(GRADE_TCL)
	$(call stamp,$(pdn_inputs),$(pdn_settings))
$(FLOW_DIR)/3_gpl.stamp: flow-always | $(GRADE_TCL)
	$(call stamp,$(global_place_inputs),$(global_place_settings))
$(FLOW_DIR)/3_place.stamp: flow-always | $(GRADE_TCL)
	$(call stamp,$(place_inputs),$(place_settings))
$(FLOW_DIR)/4_cts.stamp: flow-always | $(GRADE_TCL)
	$(call stamp,$(cts_inputs),$(cts_settings))
$(FLOW_DIR)/5_grt.stamp: flow-always | $(GRADE_TCL)
	$(call stamp,$(global_route_inputs),$(global_route_settings))
$(FLOW_DIR)/5_route.stamp: flow-always | $(GRADE_TCL)
	$(call stamp,$(detail_route_inputs),$(detail_route_settings))

$(FLOW_DIR)/1_floorplan.odb $(FLOW_DIR)/1_floorplan.def &: $(FLOW_DIR)/1_floorplan.stamp
	$(call run_stage,floorplan,1_floorplan)
$(FLOW_DIR)/2_pdn.odb $(FLOW_DIR)/2_pdn.def &: $(FLOW_DIR)/2_pdn.stamp $(FLOW_DIR)/1_floorplan.odb
	$(call run_stage,pdn,2_pdn)
$(FLOW_DIR)/3_gpl.odb $(FLOW_DIR)/3_gpl.def &: $(FLOW_DIR)/3_gpl.stamp $(FLOW_DIR)/2_pdn.odb
	$(call run_stage,global_place,3_gpl)
$(FLOW_DIR)/3_place.odb $(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.v &: $(FLOW_DIR)/3_place.stamp $(FLOW_DIR)/3_gpl.odb
	$(call run_stage,place,3_place)
$(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/4_cts.def &: $(FLOW_DIR)/4_cts.stamp $(FLOW_DIR)/3_place.odb
	$(call run_stage,cts,4_cts)
$(FLOW_DIR)/5_grt.odb $(FLOW_DIR)/5_grt.def &: $(FLOW_DIR)/5_grt.stamp $(FLOW_DIR)/4_cts.odb
	$(call run_stage,global_route,5_grt)
$(FLOW_DIR)/5_route.odb $(FLOW_DIR)/5_route.def &: $(FLOW_DIR)/5_route.stamp $(FLOW_DIR)/5_grt.odb
	$(call run_stage,detail_route,5_route)

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
global-place: $(FLOW_DIR)/3_gpl.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
global-route: $(FLOW_DIR)/5_grt.odb
route: $(FLOW_DIR)/5_route.odb

# checks of the placed design against the floorplan and scan targets
check_floorplan = $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl
check-floorplan: $(FLOW_DIR)/2_pdn.def $(FLOW_DIR)/3_place.def
	CHECK_STAGE=floorplan CHECK_DEF=$(FLOW_DIR)/2_pdn.def $(check_floorplan)
	CHECK_STAGE=placed CHECK_DEF=$(FLOW_DIR)/3_place.def $(check_floorplan)

check-floorplan-selftest:
	@mkdir -p $(FLOW_DIR)
	@if CHECK_DEF=tests/cases/floorplan_bad/bad.def $(check_floorplan) > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "the floorplan check passed a bad floorplan"; exit 1; fi
	@grep '^miss' $(FLOW_DIR)/check_floorplan_bad.log
	@for miss in $$(cat tests/cases/floorplan_bad/misses); do \
	  grep -q "^miss $$miss" $(FLOW_DIR)/check_floorplan_bad.log || { echo "not reported: $$miss"; exit 1; }; done
	@echo "check-floorplan-selftest: the bad floorplan was refused with every expected miss"

picture: $(FLOW_DIR)/3_place.png
$(FLOW_DIR)/3_place.png: $(FLOW_DIR)/3_place.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ $(OPENROAD) -no_init -no_splash flow/picture.tcl
