FLOW_DIR ?= $(BUILD)/flow
NETLIST ?= $(or $(SYNTH_NETLIST),$(BUILD)/synth/$(TOP).v)
FUNC_SDC ?= constraints/$(TOP).func.sdc
SHIFT_SDC ?= constraints/$(TOP).shift.sdc
GRADE_TCL ?= $(BUILD)/grade/grade.tcl
OPENROAD ?= openroad
export FLOW_DIR NETLIST FUNC_SDC SHIFT_SDC GRADE_TCL

include flow/settings.mk

stage_scripts = flow/libraries.tcl flow/constraints.tcl flow/report.tcl
floorplan_inputs = $(NETLIST) $(FUNC_SDC) $(GRADE_TCL) $(stage_scripts) \
  flow/floorplan.tcl flow/macro_place.tcl flow/scan_swap.tcl flow/pins.tcl flow/taps.tcl
pdn_inputs = $(FUNC_SDC) $(GRADE_TCL) $(stage_scripts) flow/pdn.tcl
global_place_inputs = $(FUNC_SDC) $(GRADE_TCL) $(stage_scripts) flow/global_place.tcl flow/scan_stitch.tcl
place_inputs = $(FUNC_SDC) $(GRADE_TCL) $(stage_scripts) flow/place.tcl
cts_inputs = $(FUNC_SDC) $(GRADE_TCL) $(stage_scripts) flow/cts.tcl
global_route_inputs = $(FUNC_SDC) $(GRADE_TCL) $(stage_scripts) flow/global_route.tcl $(ROUTE_HOOKS)
detail_route_inputs = $(FUNC_SDC) $(GRADE_TCL) $(stage_scripts) flow/detail_route.tcl $(ROUTE_HOOKS)
final_inputs = $(FUNC_SDC) $(GRADE_TCL) $(stage_scripts) flow/final.tcl
eco_inputs = $(FUNC_SDC) $(SHIFT_SDC) $(GRADE_TCL) $(stage_scripts) flow/eco.tcl $(ECO_SPEF_SS) $(ECO_SPEF_FF)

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

.PHONY: floorplan pdn global-place place cts global-route route final eco check-floorplan check-floorplan-selftest picture flow-always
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
$(FLOW_DIR)/6_final.stamp: flow-always | $(GRADE_TCL)
	$(call stamp,$(final_inputs),$(final_settings))
$(FLOW_DIR)/7_eco.stamp: flow-always | $(GRADE_TCL)
	$(call stamp,$(eco_inputs),$(eco_settings))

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
$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v &: $(FLOW_DIR)/6_final.stamp $(FLOW_DIR)/5_route.odb
	$(call run_stage,final,6_final)
$(FLOW_DIR)/7_eco.odb $(FLOW_DIR)/7_eco.def $(FLOW_DIR)/7_eco.v &: $(FLOW_DIR)/7_eco.stamp $(FLOW_DIR)/6_final.odb
	$(call run_stage,eco,7_eco)

floorplan: $(FLOW_DIR)/1_floorplan.odb
pdn: $(FLOW_DIR)/2_pdn.odb
global-place: $(FLOW_DIR)/3_gpl.odb
place: $(FLOW_DIR)/3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
global-route: $(FLOW_DIR)/5_grt.odb
route: $(FLOW_DIR)/5_route.odb
final: $(FLOW_DIR)/6_final.odb
eco: $(FLOW_DIR)/7_eco.odb $(FLOW_DIR)/7_eco.gds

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

picture: $(FLOW_DIR)/6_final.png
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl \
	  > $(FLOW_DIR)/$*_picture.log 2>&1 || { tail -n 20 $(FLOW_DIR)/$*_picture.log; exit 1; }
	@test -s $@ || { echo "$@ was not written"; exit 1; }

# gds: a stage's DEF merged with the kit's cell layouts
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
gds_inputs = flow/gds.py
gds_settings = PLATFORM_DIR VT_FLAVOURS KIT_MACROS

.PHONY: gds views
gds: $(FLOW_DIR)/6_final.gds

$(FLOW_DIR)/gds.stamp: flow-always
	$(call stamp,$(gds_inputs),$(gds_settings))
$(FLOW_DIR)/%.gds: $(FLOW_DIR)/gds.stamp $(FLOW_DIR)/%.def
	@echo "layout stream $@"
	@MACROS="$(KIT_MACROS)" $(LAYOUT_PYTHON) flow/gds.py $(FLOW_DIR)/$*.def $@ > $(FLOW_DIR)/$*_gds.log 2>&1 || \
	  { tail -n 20 $(FLOW_DIR)/$*_gds.log; rm -f $@; exit 1; }
	@grep '^gds' $(FLOW_DIR)/$*_gds.log

# hand-off views: abstract, netlist, constraints by mode, and Liberty and SPEF by corner
VIEWS_DIR ?= $(BUILD)/views
VIEW_SOURCE ?= 7_eco
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
export VIEWS_DIR
views_inputs = $(FUNC_SDC) $(SHIFT_SDC) $(GRADE_TCL) flow/libraries.tcl flow/constraints.tcl flow/views.tcl
views_settings = PLATFORM_DIR VT_FLAVOURS VIEW_SOURCE

define run_view
	@echo "view $(1)"
	@$(2) VIEW_DB=$(FLOW_DIR)/$(VIEW_SOURCE).odb $(PNR) flow/views.tcl > $(FLOW_DIR)/views_$(1).log 2>&1 || \
	  { tail -n 20 $(FLOW_DIR)/views_$(1).log; exit 1; }
endef

views: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP).$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_$(corner).spef)
	@ls -l $^

$(VIEWS_DIR)/views.stamp: flow-always | $(GRADE_TCL)
	@mkdir -p $(VIEWS_DIR)
	$(call stamp,$(views_inputs),$(views_settings))

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v &: $(VIEWS_DIR)/views.stamp $(FLOW_DIR)/$(VIEW_SOURCE).odb
	$(call run_view,abstract,VIEW=abstract)

$(VIEWS_DIR)/$(TOP).%.sdc: $(VIEWS_DIR)/views.stamp $(FLOW_DIR)/$(VIEW_SOURCE).odb
	$(call run_view,constraints_$*,VIEW=constraints VIEW_SDC=constraints/$(TOP).$*.sdc VIEW_OUT=$@)

# the timing model's constraints leave out the input drivers, which it would count into every arc
$(FLOW_DIR)/timing_model.sdc: $(VIEWS_DIR)/views.stamp
	grep -v '^ *set_driving_cell' $(FUNC_SDC) > $@

$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_DIR)/views.stamp $(FLOW_DIR)/$(VIEW_SOURCE).odb \
  $(FLOW_DIR)/timing_model.sdc
	$(call run_view,timing_$*,VIEW=timing VIEW_CORNER=$* VIEW_SDC=$(FLOW_DIR)/timing_model.sdc)
