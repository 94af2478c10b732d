FLOW_DIR = $(LEVEL_BUILD)/flow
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
global_place_inputs = $(FUNC_SDC) $(GRADE_TCL) $(stage_scripts) flow/global_place.tcl flow/clock_root.tcl flow/spares.tcl \
  flow/scan_stitch.tcl $(ROUTE_HOOKS)
place_inputs = $(FUNC_SDC) $(GRADE_TCL) $(stage_scripts) flow/place.tcl flow/ports.tcl
cts_inputs = $(FUNC_SDC) $(GRADE_TCL) $(stage_scripts) flow/cts.tcl $(ROUTE_HOOKS)
global_route_inputs = $(FUNC_SDC) $(GRADE_TCL) $(stage_scripts) flow/global_route.tcl $(ROUTE_HOOKS)
detail_route_inputs = $(FUNC_SDC) $(GRADE_TCL) $(stage_scripts) flow/detail_route.tcl $(ROUTE_HOOKS)
final_inputs = $(FUNC_SDC) $(GRADE_TCL) $(stage_scripts) flow/final.tcl
eco_inputs = $(FUNC_SDC) $(SHIFT_SDC) $(GRADE_TCL) $(stage_scripts) flow/eco.tcl flow/ports.tcl $(ROUTE_HOOKS) \
  $(ECO_SPEF_SS) $(ECO_SPEF_FF)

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
check_floorplan = CHECK_LIMITS=$(LEVEL_LIMITS) $(OPENROAD) -no_init -no_splash -exit scripts/check_floorplan.tcl
check-floorplan: $(FLOW_DIR)/2_pdn.def $(FLOW_DIR)/3_place.def
	CHECK_STAGE=floorplan CHECK_DEF=$(FLOW_DIR)/2_pdn.def $(check_floorplan)
	CHECK_STAGE=placed CHECK_DEF=$(FLOW_DIR)/3_place.def $(check_floorplan)

# the bad floorplan's die of 40,000 um2 is over the compact level's area goal
check_floorplan_bad = CHECK_LIMITS=signoff/portia_lsc_compact.limits.toml $(OPENROAD) -no_init -no_splash -exit \
  scripts/check_floorplan.tcl

check-floorplan-selftest:
	@mkdir -p $(FLOW_DIR)
	@if CHECK_DEF=tests/cases/floorplan_bad/bad.def $(check_floorplan_bad) > $(FLOW_DIR)/check_floorplan_bad.log 2>&1; then \
	  echo "the floorplan check passed a bad floorplan"; exit 1; fi
	@grep '^miss' $(FLOW_DIR)/check_floorplan_bad.log
	@for miss in $$(cat tests/cases/floorplan_bad/misses); do \
	  grep -q "^miss $$miss" $(FLOW_DIR)/check_floorplan_bad.log || { echo "not reported: $$miss"; exit 1; }; done
	@echo "check-floorplan-selftest: the bad floorplan was refused with every expected miss"

picture: $(FLOW_DIR)/6_final.png
$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.def flow/picture.tcl flow/picture_marks.py
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ PICTURE_MARKS=$(FLOW_DIR)/$*_picture.marks $(OPENROAD) \
	  -no_init -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/$*_picture.log 2>&1 || \
	  { tail -n 20 $(FLOW_DIR)/$*_picture.log; exit 1; }
	@test -s $@ || { echo "$@ was not written"; exit 1; }
	python3 flow/picture_marks.py $@ $(FLOW_DIR)/$*_picture.marks || { rm -f $@; exit 1; }

# congestion map of a placed stage, from a global route of its DEF by the open router, since the layout's own
# database cannot be read by the program that draws
$(FLOW_DIR)/%_congestion.png: $(FLOW_DIR)/%.def flow/congestion_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ $(OPENROAD) -gui -no_init -no_splash -exit \
	  flow/congestion_picture.tcl > $(FLOW_DIR)/$*_congestion.log 2>&1 || { tail -n 20 $(FLOW_DIR)/$*_congestion.log; exit 1; }
	@test -s $@ || { echo "$@ was not written"; exit 1; }
	@sed -n '/Final congestion report/,/Total wirelength/p' $(FLOW_DIR)/$*_congestion.log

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

# hand-off views: the routed layout and its GDS, netlist, abstract, constraints with their grade, timing models,
# parasitics, two reports and the spare cells, alone in VIEWS_DIR, with their logs and work files in VIEW_WORK
VIEWS_DIR ?= $(LEVEL_BUILD)/views
VIEW_WORK ?= $(FLOW_DIR)/view_work
VIEW_SOURCE ?= 7_eco
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
VIEW_UNCASED_PORTS = scan_en
views_inputs = $(FUNC_SDC) $(SHIFT_SDC) $(GRADE_TCL) flow/libraries.tcl flow/constraints.tcl flow/views.tcl flow/gds.py \
  scripts/derate_timing_model.tcl scripts/limits_report.tcl scripts/clock_layers_report.tcl \
  scripts/check_clock_layers.tcl scripts/clock_tree.tcl scripts/check_kit.tcl
views_settings = PLATFORM_DIR VT_FLAVOURS KIT_MACROS VIEW_SOURCE VIEW_UNCASED_PORTS

# every view comes from the database alone, and open tools read it as the DEF that the abstract's session writes
view_db = $(FLOW_DIR)/$(VIEW_SOURCE).odb
view_def = $(VIEW_WORK)/$(TOP).def
view_names = $(TOP).odb $(TOP).def $(TOP).gds $(TOP).v $(TOP).lef $(foreach mode,$(VIEW_MODES),$(TOP).$(mode).sdc) \
  constraints/grade.tcl grade/grade.tcl $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef) \
  $(foreach corner,$(VIEW_CORNERS),$(TOP)_shift_$(corner).lib) derates_limits.rpt clock_tree_layers.rpt \
  $(TOP).spares.csv
view_files = $(addprefix $(VIEWS_DIR)/,$(view_names))
view_sdcs = $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP).$(mode).sdc)
view_libs = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib)
view_shift_libs = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_shift_$(corner).lib)
view_spefs = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef)

# the kit's libraries of a corner, as flow/libraries.tcl reads them
kit_corner_libs = $(foreach vt,$(KIT_VTS),\
	$(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

define run_view
	@echo "view $(1)"
	@mkdir -p $(VIEWS_DIR) $(VIEW_WORK)
	@$(2) VIEW_DB=$(view_db) $(PNR) flow/views.tcl > $(VIEW_WORK)/$(1).log 2>&1 || \
	  { tail -n 20 $(VIEW_WORK)/$(1).log; exit 1; }
endef

# anything else in the folder is left from an older set of views and goes
views: $(view_files)
	@cd $(VIEWS_DIR) && for file in $$(find . -type f | sed 's|^\./||'); do case " $(view_names) " in *" $$file "*) ;; \
	  *) rm -f $$file; echo "removed $(VIEWS_DIR)/$$file, which is no view";; esac; done
	@ls -l $(view_files)

$(VIEW_WORK)/views.stamp: flow-always | $(GRADE_TCL)
	@mkdir -p $(VIEW_WORK)
	$(call stamp,$(views_inputs),$(views_settings))

$(VIEWS_DIR)/$(TOP).odb: $(view_db)
	@mkdir -p $(dir $@)
	cp $< $@

# the same database as DEF, for tools that cannot read the router's own format
$(VIEWS_DIR)/$(TOP).def: $(view_def)
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v $(view_def) &: $(VIEW_WORK)/views.stamp $(view_db)
	$(call run_view,abstract,VIEW=abstract VIEW_LEF=$(VIEWS_DIR)/$(TOP).lef VIEW_NETLIST=$(VIEWS_DIR)/$(TOP).v \
	  VIEW_DEF=$(view_def))

$(VIEWS_DIR)/$(TOP).gds: $(VIEW_WORK)/views.stamp $(view_def)
	@echo "view gds"
	@MACROS="$(KIT_MACROS)" $(LAYOUT_PYTHON) flow/gds.py $(view_def) $@ > $(VIEW_WORK)/gds.log 2>&1 || \
	  { tail -n 20 $(VIEW_WORK)/gds.log; rm -f $@; exit 1; }
	@grep '^gds_' $(VIEW_WORK)/gds.log

$(VIEWS_DIR)/$(TOP).%.sdc: $(VIEW_WORK)/views.stamp $(view_db)
	$(call run_view,constraints_$*,VIEW=constraints VIEW_SDC=constraints/$(TOP).$*.sdc VIEW_OUT=$@)

# the spare cells for metal-only ecos, with the lower-left corner of each and its group
$(VIEWS_DIR)/$(TOP).spares.csv: $(VIEW_WORK)/views.stamp $(view_db)
	$(call run_view,spares,VIEW=spares VIEW_OUT=$@)

$(VIEWS_DIR)/constraints/grade.tcl: constraints/grade.tcl
	@mkdir -p $(dir $@)
	cp $< $@

$(VIEWS_DIR)/grade/grade.tcl: $(GRADE_TCL)
	@mkdir -p $(dir $@)
	cp $< $@

# the timing model's constraints leave out the input drivers, which it would count into every arc, and the case
# analysis on VIEW_UNCASED_PORTS. The writer reads such a case into its delays where the timer does not, and with
# scan_en at 0 it put the hold arc of m_stat_tready 5.7 ps above its path. The models then carry arcs on those
# ports, which the top holds by its own case.
uncased_lines = $(foreach port,$(VIEW_UNCASED_PORTS),-e '^ *set_case_analysis .*\[get_ports $(port)\]')
define timing_model_sdc
	@for port in $(VIEW_UNCASED_PORTS); do grep -q "^ *set_case_analysis .*\[get_ports $$port\]" $(1) || \
	  { echo "$(1) holds no case analysis on $$port"; exit 1; }; done
	grep -v -e '^ *set_driving_cell' $(uncased_lines) $(1) > $@
endef

$(VIEW_WORK)/timing_model.sdc: $(VIEW_WORK)/views.stamp
	$(call timing_model_sdc,$(FUNC_SDC))
$(VIEW_WORK)/timing_model_shift.sdc: $(VIEW_WORK)/views.stamp
	$(call timing_model_sdc,$(SHIFT_SDC))

# write_timing_model leaves the derates off the delay arcs (clock to output, input to output and the clock
# insertion), while its setup and hold arcs carry them, so the delay arcs are scaled by the grade's cell derates
$(VIEWS_DIR)/$(TOP)_%.lib $(VIEWS_DIR)/$(TOP)_%.spef: $(VIEW_WORK)/views.stamp $(view_db) \
  $(VIEW_WORK)/timing_model.sdc
	$(call run_view,timing_$*,VIEW=timing VIEW_CORNER=$* VIEW_SDC=$(VIEW_WORK)/timing_model.sdc \
	  VIEW_SPEF=$(VIEWS_DIR)/$(TOP)_$*.spef VIEW_LIB=$(VIEW_WORK)/$(TOP)_$*.lib)
	@tclsh scripts/derate_timing_model.tcl $(VIEW_WORK)/$(TOP)_$*.lib $(GRADE_TCL) $(VIEWS_DIR)/$(TOP)_$*.lib \
	  || { rm -f $(VIEWS_DIR)/$(TOP)_$*.lib; exit 1; }

# the shift models, derated the same way, time the corner's own parasitics under the shift constraints
$(VIEWS_DIR)/$(TOP)_shift_%.lib: $(VIEW_WORK)/views.stamp $(view_db) $(VIEW_WORK)/timing_model_shift.sdc \
  $(VIEWS_DIR)/$(TOP)_%.spef
	$(call run_view,timing_shift_$*,VIEW=timing VIEW_CORNER=$* VIEW_SDC=$(VIEW_WORK)/timing_model_shift.sdc \
	  VIEW_PARASITICS=$(VIEWS_DIR)/$(TOP)_$*.spef VIEW_LIB=$(VIEW_WORK)/$(TOP)_shift_$*.lib)
	@tclsh scripts/derate_timing_model.tcl $(VIEW_WORK)/$(TOP)_shift_$*.lib $(GRADE_TCL) $@ || { rm -f $@; exit 1; }

$(VIEWS_DIR)/derates_limits.rpt: $(VIEW_WORK)/views.stamp $(view_sdcs) $(GRADE_TCL)
	@tclsh scripts/limits_report.tcl -out $@ -grade $(GRADE_TCL) -modes "$(view_sdcs)" -platform $(KIT_CONFIG) \
	  -slow "$(call kit_corner_libs,SS)" -typical "$(call kit_corner_libs,TT)" -fast "$(call kit_corner_libs,FF)" \
	  -macros "$(KIT_MACRO_LIBS)" > $(VIEW_WORK)/derates_limits.log 2>&1 || \
	  { tail -n 20 $(VIEW_WORK)/derates_limits.log; rm -f $@; exit 1; }
	@echo "view derates and limits"

$(VIEWS_DIR)/clock_tree_layers.rpt: $(VIEW_WORK)/views.stamp $(view_def)
	@CHECK_DEF=$(view_def) CHECK_SDC=$(FUNC_SDC) $(OPENROAD) -no_init -no_splash -exit \
	  scripts/clock_layers_report.tcl > $(VIEW_WORK)/clock_tree_layers.log 2>&1 || \
	  { tail -n 20 $(VIEW_WORK)/clock_tree_layers.log; exit 1; }
	@grep -v '^\[\(INFO\|WARNING\)' $(VIEW_WORK)/clock_tree_layers.log > $@
	@grep '^verdict' $@ || { echo "$@ has no verdict"; rm -f $@; exit 1; }

# checks of the views
# a timing model may differ from flat timing by 5 ps on a port's slack or a clock's insertion delay, the setup and
# hold margins of the ECO stage, so that its error stays inside the block's margins
TIMING_MODEL_BOUND_PS = 5
VIEW_CHECK_DIR = $(CHECK_DIR)/views
timing_model_check = CHECK_BOUND_PS=$(TIMING_MODEL_BOUND_PS) $(check_session) scripts/check_timing_model.tcl

.PHONY: check-views check-views-selftest check-timing-model check-abstract check-timing-model-selftest \
	check-abstract-selftest

check-views: check-timing-model check-abstract

check-views-selftest: check-timing-model-selftest check-abstract-selftest

# every model of each mode and corner against flat timing of the netlist and SPEF on the same port constraints
check-timing-model: $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).lef $(view_libs) $(view_shift_libs) $(view_spefs) \
  $(GRADE_TCL)
	@mkdir -p $(VIEW_CHECK_DIR)
	@status=0; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  case $$mode in \
	    func) sdc=$(FUNC_SDC); name=$$corner;; \
	    shift) sdc=$(SHIFT_SDC); name=shift_$$corner;; \
	    *) echo "check-timing-model: no constraints for the mode $$mode"; exit 1;; \
	  esac; \
	  base=$(VIEW_CHECK_DIR)/timing_model_$$name; \
	  settings="CHECK_MODE=$$mode CHECK_CORNER=$$(echo $$corner | tr a-z A-Z) CHECK_NETLIST=$(VIEWS_DIR)/$(TOP).v \
	    CHECK_SPEF=$(VIEWS_DIR)/$(TOP)_$$corner.spef CHECK_TABLE=$$base.flat CHECK_PORT_SDC=$$base.ports.sdc"; \
	  if ! env $$settings CHECK_STEP=flat CHECK_SDC=$$sdc $(timing_model_check) > $$base.flat.log 2>&1; then \
	    tail -n 20 $$base.flat.log; status=1; continue; fi; \
	  env $$settings CHECK_STEP=model CHECK_LIB=$(VIEWS_DIR)/$(TOP)_$$name.lib CHECK_LEF=$(VIEWS_DIR)/$(TOP).lef \
	    CHECK_REPORT=$$base.rpt $(timing_model_check) > $$base.log 2>&1 || status=1; \
	  grep -v '^\[\(INFO\|WARNING\)' $$base.log; done; done; \
	exit $$status

check-abstract: $(VIEWS_DIR)/$(TOP).lef $(view_def)
	@$(call run_check,CHECK_LEF=$(VIEWS_DIR)/$(TOP).lef CHECK_DEF=$(view_def) \
	  $(check_session) scripts/check_abstract.tcl,$(VIEW_CHECK_DIR)/abstract.log)

# a model whose clock-to-output is 40 ps short of its block
timing_model_case = tests/cases/timing_model_bad
timing_model_bad = CHECK_MODE=func CHECK_CORNER=SS CHECK_NETLIST=$(timing_model_case)/block.v \
	CHECK_SPEF=$(timing_model_case)/block.spef CHECK_TABLE=$(CHECK_DIR)/selftest/timing_model_bad.flat \
	CHECK_PORT_SDC=$(CHECK_DIR)/selftest/timing_model_bad.ports.sdc

# a shift model with the same fault on a register behind a clock gate that scan_en holds open, which flat timing
# sees only with the gate open
timing_model_shift_case = tests/cases/timing_model_shift_bad
timing_model_shift_bad = CHECK_MODE=shift CHECK_CORNER=SS CHECK_NETLIST=$(timing_model_shift_case)/block.v \
	CHECK_SPEF=$(timing_model_shift_case)/block.spef CHECK_TABLE=$(CHECK_DIR)/selftest/timing_model_shift_bad.flat \
	CHECK_PORT_SDC=$(CHECK_DIR)/selftest/timing_model_shift_bad.ports.sdc

check-timing-model-selftest:
	@mkdir -p $(CHECK_DIR)/selftest
	@env $(timing_model_bad) CHECK_STEP=flat CHECK_SDC=$(timing_model_case)/mode.sdc $(timing_model_check) \
	  > $(CHECK_DIR)/selftest/timing_model_bad.flat.log 2>&1 || \
	  { tail -n 20 $(CHECK_DIR)/selftest/timing_model_bad.flat.log; echo "flat timing of the bad case failed"; exit 1; }
	$(call expect_miss,check-timing-model,env $(timing_model_bad) CHECK_STEP=model \
	  CHECK_LIB=$(timing_model_case)/block_ss.lib CHECK_LEF=$(timing_model_case)/block.lef \
	  CHECK_REPORT=$(CHECK_DIR)/selftest/timing_model_bad.rpt $(timing_model_check),^MISS timing_model SS out_max dout)
	@env $(timing_model_shift_bad) CHECK_STEP=flat CHECK_SDC=$(timing_model_shift_case)/mode.sdc $(timing_model_check) \
	  > $(CHECK_DIR)/selftest/timing_model_shift_bad.flat.log 2>&1 || \
	  { tail -n 20 $(CHECK_DIR)/selftest/timing_model_shift_bad.flat.log; echo "flat timing of the shift case failed"; \
	  exit 1; }
	$(call expect_miss,check-timing-model-shift,env $(timing_model_shift_bad) CHECK_STEP=model \
	  CHECK_LIB=$(timing_model_shift_case)/block_ss.lib CHECK_LEF=$(timing_model_shift_case)/block.lef \
	  CHECK_REPORT=$(CHECK_DIR)/selftest/timing_model_shift_bad.rpt \
	  $(timing_model_check),^MISS timing_model shift SS out_max dout clk: +40)

# an abstract with a pin on the wrong edge, an open layer and no VSS, against a layout with a misplaced clock pin
check-abstract-selftest:
	$(call expect_miss,check-abstract,env CHECK_LEF=tests/cases/abstract_bad/abstract.lef \
	  CHECK_DEF=tests/cases/abstract_bad/layout.def $(check_session) scripts/check_abstract.tcl,^MISS abstract pin_shape)
	@while read -r miss; do grep -q "^MISS abstract $$miss" $(CHECK_DIR)/selftest/check-abstract.log \
	  || { echo "check-abstract-selftest: not reported: $$miss"; exit 1; }; done < tests/cases/abstract_bad/misses
