CHECK_DIR = $(LEVEL_BUILD)/checks
LEVEL_LIMITS = signoff/$(LEVEL).limits.toml
CHECK_THREADS ?= 4
FINAL_DEF ?= $(FLOW_DIR)/7_eco.def
FINAL_NETLIST ?= $(FLOW_DIR)/7_eco.v
FINAL_SPEF ?= $(CHECK_DIR)/$(notdir $(basename $(FINAL_DEF))).spef
FLOORPLAN_DEF ?= $(FLOW_DIR)/1_floorplan.def
SCAN_CHAIN_LIST ?= $(FLOW_DIR)/3_gpl.chains
POWER_PARASITICS ?= $(FINAL_SPEF)

FUNC_MODE_SDC = constraints/$(TOP).func.sdc
MODE_SDCS = $(FUNC_MODE_SDC) constraints/$(TOP).shift.sdc
CLOCK_MODES = func shift
CLOCK_CORNERS = SS TT FF
check_session = $(OPENROAD) -no_init -no_splash -exit

# simulation models: the memories, the clock gate, and the kit's cells from their typical Liberty
MEMORY_MODELS = model/fakeram_256x64.sv model/fakeram7_128x64.sv
CLOCK_GATE_MODEL = tests/models/ICGx2_ASAP7_75t_L.sv
KIT_TYPICAL_LIBS = $(foreach vt,$(KIT_VTS),\
	$(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
	$(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
	$(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz)
CELL_MODELS = $(CHECK_DIR)/models/cells.v
PHYSICAL_MODELS = $(CHECK_DIR)/models/physical.v
GATE_MODELS = $(CELL_MODELS) $(PHYSICAL_MODELS) $(CLOCK_GATE_MODEL) $(MEMORY_MODELS)

.PHONY: checks checks-selftest check-grade check-clock-layers check-clock-tree check-vt check-idle-power \
	check-outline check-reset-x check-scan check-spares check-grade-selftest check-clock-layers-selftest \
	check-clock-tree-selftest check-vt-selftest check-idle-power-selftest check-outline-selftest \
	check-reset-x-selftest check-scan-selftest check-spares-selftest

checks: check-grade check-clock-layers check-clock-tree check-vt check-idle-power check-outline check-reset-x check-scan \
	check-spares check-views

checks-selftest: check-grade-selftest check-clock-layers-selftest check-clock-tree-selftest check-vt-selftest \
	check-idle-power-selftest check-outline-selftest check-reset-x-selftest check-scan-selftest check-spares-selftest \
	check-views-selftest instance-classes-selftest repair-causes-selftest

# $(call run_check,COMMAND,LOG) keeps the whole log and shows the check's own lines
run_check = mkdir -p $(dir $(2)); status=0; $(1) > $(2) 2>&1 || status=$$?; \
	grep -v '^\[\(INFO\|WARNING\)' $(2); exit $$status

# $(call expect_miss,NAME,COMMAND,PATTERN) passes only if COMMAND fails and its log holds PATTERN
define expect_miss
	@mkdir -p $(CHECK_DIR)/selftest
	@if $(2) > $(CHECK_DIR)/selftest/$(1).log 2>&1; then \
	  echo "$(1)-selftest: the check passed a bad input"; exit 1; fi
	@grep -q '$(3)' $(CHECK_DIR)/selftest/$(1).log || { tail -n 20 $(CHECK_DIR)/selftest/$(1).log; \
	  echo "$(1)-selftest: the check failed, but not on the planted fault"; exit 1; }
	@echo "$(1)-selftest: the bad input was refused: $$(grep -m1 '$(3)' $(CHECK_DIR)/selftest/$(1).log)"
endef

# grade
check-grade: $(GRADE_TCL)
	@$(call run_check,tclsh scripts/check_grade.tcl $(GRADE_TCL) $(GRADE_DIR)/grade.rpt $(MODE_SDCS),$(CHECK_DIR)/grade.log)

check-grade-selftest:
	$(call expect_miss,check-grade,tclsh scripts/check_grade.tcl tests/cases/grade_loose/grade.tcl \
	  tests/cases/grade_loose/grade.rpt tests/cases/grade_loose/mode.sdc,^MISS grade cell_late=1.05)

# parasitics of the final layout
$(FINAL_SPEF): $(FINAL_DEF)
	@mkdir -p $(dir $@)
	CHECK_THREADS=$(CHECK_THREADS) CHECK_DEF=$< CHECK_SPEF=$@ $(check_session) scripts/extract_spef.tcl \
	  > $(basename $@).extract.log 2>&1 || { tail -n 20 $(basename $@).extract.log; rm -f $@; exit 1; }

# clock tree layers
check-clock-layers: $(FINAL_DEF) $(GRADE_TCL)
	@$(call run_check,CHECK_DEF=$(FINAL_DEF) CHECK_SDC=$(FUNC_MODE_SDC) \
	  $(check_session) scripts/check_clock_layers.tcl,$(CHECK_DIR)/clock_layers.log)

check-clock-layers-selftest:
	$(call expect_miss,check-clock-layers,env CHECK_DEF=tests/cases/clock_layers_bad/layout.def \
	  CHECK_SDC=tests/cases/clock_layers_bad/mode.sdc \
	  $(check_session) scripts/check_clock_layers.tcl,^MISS clock_layers 1 trunk nets)

# insertion delay, skew and slew of the clock tree in every mode at every corner
check-clock-tree: $(FINAL_DEF) $(FINAL_SPEF) $(GRADE_TCL)
	@mkdir -p $(CHECK_DIR)/clock_tree
	@status=0; for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  log=$(CHECK_DIR)/clock_tree/$$mode.$$corner.log; \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_DEF=$(FINAL_DEF) CHECK_SPEF=$(FINAL_SPEF) \
	    CHECK_SDC=constraints/$(TOP).$$mode.sdc $(check_session) scripts/check_clock_tree.tcl > $$log 2>&1 || status=1; \
	  grep -v '^\[\(INFO\|WARNING\)' $$log; done; done; \
	if [ $$status -ne 0 ]; then echo "worst of each miss:"; \
	  cat $(CHECK_DIR)/clock_tree/*.log | grep '^MISS' | sort -k2,2 -k3,3nr | awk '!seen[$$2]++'; fi; \
	exit $$status

check-clock-tree-selftest:
	@mkdir -p $(CHECK_DIR)/selftest
	@CHECK_THREADS=1 CHECK_DEF=tests/cases/clock_tree_bad/layout.def CHECK_SPEF=$(CHECK_DIR)/selftest/clock_tree_bad.spef \
	  $(check_session) scripts/extract_spef.tcl > $(CHECK_DIR)/selftest/clock_tree_bad.extract.log 2>&1
	$(call expect_miss,check-clock-tree,env CHECK_MODE=func CHECK_CORNER=TT \
	  CHECK_DEF=tests/cases/clock_tree_bad/layout.def CHECK_SPEF=$(CHECK_DIR)/selftest/clock_tree_bad.spef \
	  CHECK_SDC=tests/cases/clock_tree_bad/mode.sdc $(check_session) scripts/check_clock_tree.tcl,^MISS clock_skew_ps)

# share of SLVT instances
check-vt: $(FINAL_NETLIST)
	@$(call run_check,tclsh scripts/check_vt.tcl $(FINAL_NETLIST),$(CHECK_DIR)/vt.log)

check-vt-selftest:
	$(call expect_miss,check-vt,tclsh scripts/check_vt.tcl tests/cases/vt_heavy.v,^MISS slvt_share)

# outline and utilization
check-outline: $(FINAL_DEF) $(FLOORPLAN_DEF)
	@$(call run_check,CHECK_DEF=$(FINAL_DEF) CHECK_FLOORPLAN_DEF=$(FLOORPLAN_DEF) CHECK_LIMITS=$(LEVEL_LIMITS) \
	  $(check_session) scripts/check_outline.tcl,$(CHECK_DIR)/outline.log)

# a square die, and a 3:2 die of 38,400 um2 against the compact level's goal
check-outline-selftest:
	$(call expect_miss,check-outline,env CHECK_DEF=tests/cases/outline_bad/layout.def \
	  CHECK_FLOORPLAN_DEF=tests/cases/outline_bad/layout.def CHECK_LIMITS=$(LEVEL_LIMITS) \
	  $(check_session) scripts/check_outline.tcl,^MISS outline_ratio)
	$(call expect_miss,check-outline-area,env CHECK_DEF=tests/cases/outline_large/layout.def \
	  CHECK_FLOORPLAN_DEF=tests/cases/outline_large/layout.def CHECK_LIMITS=signoff/portia_lsc_compact.limits.toml \
	  $(check_session) scripts/check_outline.tcl,^MISS die_area 38400)

# control outputs after both resets, in four states from an unknown start. The RTL holds no spare registers, which
# global placement adds, and on a netlist they reach no watched output, since their D is tied low and their QN
# feeds the scan chain alone (check-spares).
CHECK_RTL_FILES ?= $(RTL_FILES)
RESET_X_FILES = $(CHECK_RTL_FILES) $(MEMORY_MODELS) $(CLOCK_GATE_MODEL) tests/reset_x_tb.sv
reset_x_spares = none in the RTL

check-reset-x:
	@echo "spare registers: $(reset_x_spares)"
	@$(call run_check,$(SIM) $(RESET_X_FILES) --top reset_x_tb --seed 1,$(CHECK_DIR)/reset_x.log)

check-reset-x-selftest:
	$(call expect_miss,check-reset-x,$(SIM) $(RESET_X_FILES) --top reset_x_tb --seed 1 +reset_cycles=1,m_pix_tvalid [1-9])

# models for netlist simulation, kept in the build folder
$(CELL_MODELS): $(KIT_TYPICAL_LIBS)
	@mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_data_latch $(KIT_TYPICAL_LIBS); write_verilog -noattr $@"

# taps, fill and decap have no function and no Liberty view, so each becomes an empty module
$(PHYSICAL_MODELS): $(FINAL_NETLIST)
	@mkdir -p $(dir $@)
	grep -oE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' $< | sort -u | awk '{print "module " $$1 ";\nendmodule"}' > $@

# scan shift through every chain of the final netlist, with the spare registers of each chain
scan_lengths = $$(awk '{count[$$1]++; if ($$3 ~ /^spare_[0-9]+_/) spares[$$1]++} END {for (chain in count) \
	printf "+length%s=%d +spares%s=%d ", chain, count[chain], chain, spares[chain]}' $(SCAN_CHAIN_LIST))

check-scan: $(FINAL_NETLIST) $(SCAN_CHAIN_LIST) $(CELL_MODELS) $(PHYSICAL_MODELS)
	@$(call run_check,$(SIM) $(GATE_MODELS) $(FINAL_NETLIST) tests/scan_shift_tb.sv --top scan_shift_tb --seed 1 \
	  $(scan_lengths),$(CHECK_DIR)/scan.log)

check-scan-selftest: $(FINAL_NETLIST) $(SCAN_CHAIN_LIST) $(CELL_MODELS) $(PHYSICAL_MODELS)
	@mkdir -p $(CHECK_DIR)/selftest
	@tclsh scripts/cut_scan_chain.tcl $(FINAL_NETLIST) $(SCAN_CHAIN_LIST) 0 $(CHECK_DIR)/selftest/scan_cut.v
	$(call expect_miss,check-scan,$(SIM) $(GATE_MODELS) $(CHECK_DIR)/selftest/scan_cut.v tests/scan_shift_tb.sv \
	  --top scan_shift_tb --seed 1 $(scan_lengths),^broken chains 0\b)

# spare groups: contents, tie inputs, locking, area, and the distance from every other register to a complete group
SPARE_LIMIT_UM = 20
spare_check = CHECK_SPARE_CELLS='$(1)' CHECK_SPARE_TIE_CELL=$(SPARE_TIE_CELL) CHECK_SPARE_LIMIT_UM=$(SPARE_LIMIT_UM) \
	$(check_session) scripts/check_spares.tcl

# after an eco, SPARE_USED names the spares that it took (instance column), whose inputs may leave the tie
SPARE_USED ?=

check-spares: $(FINAL_DEF) $(SPARE_USED)
	@$(call run_check,CHECK_DEF=$(FINAL_DEF) $(if $(SPARE_USED),CHECK_SPARE_USED=$(SPARE_USED)) \
	  $(call spare_check,$(SPARE_CELLS)),$(CHECK_DIR)/spares.log)

# groups of a scan flop, a NAND2 and two inverters: spare_001 lacks an inverter, spare_000 has an unlocked inverter
# and a NAND2 input on spare_001's tie, u_far is 97 um from spare_000, and the spares are half of the cell area.
# spare_001's scan enable comes through one inverter, and its scan input through a pair, which must pass
SPARE_CASE = tests/cases/spares_bad
SPARE_CASE_CELLS = SDFHx1_ASAP7_75t_L NAND2x1_ASAP7_75t_R INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R

# the same kind of groups after an eco that took spare_000 (used.csv): spare_001_invx1_1 is off its tie without
# being listed, spare_000_invx1_1 is listed but still on its tie, and spare_003_invx1_0 does not exist. The used
# inputs of spare_000 and u_mid, 35 um from the nearest unused group, must pass.
SPARE_USED_CASE = tests/cases/spares_used_bad

check-spares-selftest:
	$(call expect_miss,check-spares,env CHECK_DEF=$(SPARE_CASE)/layout.def \
	  $(call spare_check,$(SPARE_CASE_CELLS)),^MISS spare_)
	@while read -r miss; do grep -q "^MISS $$miss" $(CHECK_DIR)/selftest/check-spares.log \
	  || { echo "check-spares-selftest: not reported: $$miss"; exit 1; }; done < $(SPARE_CASE)/misses
	$(call expect_miss,check-spares-used,env CHECK_DEF=$(SPARE_USED_CASE)/layout.def \
	  CHECK_SPARE_USED=$(SPARE_USED_CASE)/used.csv $(call spare_check,$(SPARE_CASE_CELLS)),^MISS spare_input)
	@while read -r miss; do grep -q "^MISS $$miss" $(CHECK_DIR)/selftest/check-spares-used.log \
	  || { echo "check-spares-selftest: not reported after the eco: $$miss"; exit 1; }; done < $(SPARE_USED_CASE)/misses
	@! grep -f $(SPARE_USED_CASE)/passes $(CHECK_DIR)/selftest/check-spares-used.log \
	  || { echo "check-spares-selftest: a used spare or the distance was taken for a fault"; exit 1; }

# standard-cell power in blanking against full load, from the workload on the final netlist
POWER_DIR = $(CHECK_DIR)/power
BENCH_FILES = rtl/portia_pkg.sv rtl/portia_tables_pkg.sv model/portia_model_pkg.sv tb/portia_tb_pkg.sv \
	tb/portia_axis_checker.sv tb/portia_tb.sv
WORKLOAD = $(GATE_MODELS) $(FINAL_NETLIST) $(BENCH_FILES) --top portia_tb --seed 1 +test=workload +period_ns=0.8
power_session = CHECK_DEF=$(FINAL_DEF) CHECK_SDC=$(FUNC_MODE_SDC) CHECK_PARASITICS=$(POWER_PARASITICS) \
	CHECK_SCOPE=portia_tb/dut $(check_session) scripts/check_idle_power.tcl

# the two windows come from the figures of a first run
check-idle-power: $(FINAL_NETLIST) $(FINAL_DEF) $(filter-out placement,$(POWER_PARASITICS)) $(CELL_MODELS) $(PHYSICAL_MODELS) $(GRADE_TCL)
	@test -n '$(value sim_window)' || { echo "the simulator's window options are not defined in tools/tools.mk"; exit 1; }
	@mkdir -p $(POWER_DIR)
	@$(SIM) $(call SIM_THREADS,$(CHECK_THREADS)) $(WORKLOAD) > $(POWER_DIR)/workload.log 2>&1 \
	  && tail -n 1 $(POWER_DIR)/workload.log | grep -qx 'BENCH PASS' \
	  || { tail -n 20 $(POWER_DIR)/workload.log; echo "the workload does not pass on $(FINAL_NETLIST)"; exit 1; }
	@grep '^FIGURE \(load\|idle\)_' $(POWER_DIR)/workload.log
	@set -e; window() { awk -v name=$$1 '$$1 == "FIGURE" && $$2 == name {printf "%d", $$3 * 1000 + 0.5}' \
	  $(POWER_DIR)/workload.log; }; \
	for part in load idle; do \
	  start=$$(window $${part}_start_ns); end=$$(window $${part}_end_ns); \
	  [ -n "$$start" ] && [ -n "$$end" ] || { echo "the workload printed no $$part window"; exit 1; }; \
	  echo "$$part window: $$start to $$end ps"; \
	  $(SIM) $(call SIM_THREADS,$(CHECK_THREADS)) $(WORKLOAD) \
	    $(call sim_window,$(POWER_DIR)/$$part.saif,portia_tb.dut,$$start,$$end) > $(POWER_DIR)/$$part.log 2>&1 || true; \
	  $(call sim_window_ended,$(POWER_DIR)/$$part.saif) \
	    || { tail -n 20 $(POWER_DIR)/$$part.log; echo "the $$part run did not reach the end of its window"; exit 1; }; \
	done
	@$(call run_check,CHECK_WINDOW=load CHECK_SAIF=$(POWER_DIR)/load.saif CHECK_FIGURE=$(POWER_DIR)/load.mw \
	  $(power_session),$(POWER_DIR)/load_power.log)
	@$(call run_check,CHECK_WINDOW=idle CHECK_SAIF=$(POWER_DIR)/idle.saif CHECK_FIGURE=$(POWER_DIR)/idle.mw \
	  CHECK_LOAD_FIGURE=$(POWER_DIR)/load.mw $(power_session),$(POWER_DIR)/idle_power.log)

# the idle window's activity against itself as full load gives 100%, and as full load against a goal of 0.1 mW
# it misses that goal
check-idle-power-selftest:
	@test -f $(POWER_DIR)/idle.saif -a -f $(POWER_DIR)/idle.mw || { echo "check-idle-power has not run"; exit 1; }
	$(call expect_miss,check-idle-power,env CHECK_WINDOW=idle CHECK_SAIF=$(POWER_DIR)/idle.saif \
	  CHECK_FIGURE=$(CHECK_DIR)/selftest/idle.mw CHECK_LOAD_FIGURE=$(POWER_DIR)/idle.mw \
	  $(power_session),^MISS idle_power 100.0%)
	$(call expect_miss,check-load-power,env CHECK_WINDOW=load CHECK_SAIF=$(POWER_DIR)/idle.saif \
	  CHECK_FIGURE=$(CHECK_DIR)/selftest/load.mw CHECK_LOAD_GOAL_MW=0.1 $(power_session),^MISS load_power)

# static drop of each rail by layer, for diagnosis: instance power from a power report of the final layout
# (sign-off's power/instances.tsv), with the specification's macro estimates added, fed at the bump points
IR_POWER ?= $(BUILD)/signoff/$(LEVEL)/power/instances.tsv
IR_DIR = $(CHECK_DIR)/ir_layers
IR_MACRO_MW = fakeram_256x64 3.0 fakeram7_128x64 2.0

.PHONY: ir-layers bump-sources
ir-layers: $(FINAL_DEF) scripts/bump_sources.py
	@mkdir -p $(IR_DIR)
	python3 scripts/bump_sources.py $(BUMP_ARGS) --list > $(IR_DIR)/sources.txt
	@for net in VDD VSS; do \
	  IR_DEF=$(FINAL_DEF) IR_THREADS=$(CHECK_THREADS) IR_NET=$$net IR_VOLTS=0.7 IR_MACRO_MW="$(IR_MACRO_MW)" \
	  IR_POWER=$(IR_POWER) IR_SOURCES=$(IR_DIR)/sources.txt IR_OUT=$(IR_DIR) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -gui -no_init -no_splash -exit scripts/ir_layers.tcl > $(IR_DIR)/$$net.log 2>&1 \
	    || { tail -n 20 $(IR_DIR)/$$net.log; exit 1; }; \
	  cat $(IR_DIR)/$$net.layers.txt; done

# the level's feed points for sign-off's IR check, written into its committed configuration
bump-sources:
	python3 scripts/bump_sources.py $(BUMP_ARGS) > signoff/$(LEVEL).sources.toml
