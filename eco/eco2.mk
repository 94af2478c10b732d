# release 1.4: the statistics switch, a metal-only eco on the routed database of revision B
# the frozen sources stay as they are; the patches in eco/eco2 are applied to a copy in the build folder

ECO2_DIR = $(BUILD)/eco2
ECO2_SRC = $(ECO2_DIR)/src
ECO2_PATCHES = $(sort $(wildcard eco/eco2/*.patch))
ECO2_FLOW = $(ECO2_DIR)/flow
ECO2_NETLIST = $(ECO2_DIR)/synth/$(TOP).v
ECO2_CONFIG = signoff/$(TOP)_eco2.toml
ECO2_START = $(FLOW_DIR)/7_eco
ECO2_SPARES = eco/eco2/spares.csv
ECO2_RECONNECT = eco/eco2/reconnect.csv

.PHONY: eco2-source eco2-synth eco2-mapping eco2 eco2-views eco2-checks eco2-equivalence eco2-hold-correlation \
	eco2-lock-bench eco2-model-selftest eco2-revb-bench

# patched copy of the RTL, model, testbench and design description, with paths into the copy
eco2-source: $(ECO2_SRC)/stamp

$(ECO2_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(RTL_FILES) $(RTL_LIST) model/*.sv tb/*.sv $(shell find tests -type f) design.json $(ECO2_PATCHES),)

$(ECO2_SRC)/stamp: $(ECO2_SRC)/inputs.sha256
	rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/model $(ECO2_SRC)/tb $(ECO2_SRC)/tests $(ECO2_SRC)/design.json
	mkdir -p $(ECO2_SRC)
	cp -r rtl model tb tests design.json $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do patch -p1 -s -d $(ECO2_SRC) < $$patch || exit 1; done
	sed -e 's,^rtl/,$(ECO2_SRC)/rtl/,' $(ECO2_SRC)/rtl/files.f > $(ECO2_SRC)/files.f
	sed -i -e 's,"rtl/,"$(ECO2_SRC)/rtl/,g' -e 's,"model/,"$(ECO2_SRC)/model/,g' -e 's,"tb/,"$(ECO2_SRC)/tb/,g' \
	  $(ECO2_SRC)/design.json
	touch $@

# synthesis of the patched RTL, with the block's own script and settings, to find the function
eco2-synth: $(ECO2_NETLIST)

# the inner make names the same netlist as its own synthesis result
ifneq ($(SYNTH_DIR),$(ECO2_DIR)/synth)
$(ECO2_NETLIST): $(ECO2_SRC)/stamp FORCE
	$(MAKE) --no-print-directory synth RTL_LIST=$(ECO2_SRC)/files.f SYNTH_DIR=$(ECO2_DIR)/synth
endif

# the spare mapping applied to the routed netlist, simulated against the resynthesized one
eco2-mapping: $(ECO2_DIR)/mapping.txt

$(ECO2_DIR)/mapping.txt: flow/eco_spares.py $(ECO2_SPARES) $(ECO2_RECONNECT) $(ECO2_NETLIST) $(ECO2_START).v
	$(LAYOUT_PYTHON) flow/eco_spares.py --start $(ECO2_START).v --new $(ECO2_NETLIST) --spares $(ECO2_SPARES) \
	  --reconnect $(ECO2_RECONNECT) --liberty $(KIT_SLOW_LIBS) --report $@.next
	mv $@.next $@

# layout: the spares wired on the routed database and the touched nets routed again
ECO2_STAGE = FLOW_DIR=$(ECO2_FLOW) ECO_FLOW_DIR=$(ECO2_FLOW) ECO_START_DB=$(ECO2_START).odb ECO_SPARES=$(ECO2_SPARES) \
	ECO_RECONNECT=$(ECO2_RECONNECT)
eco2_inputs = $(FUNC_SDC) $(SHIFT_SDC) $(GRADE_TCL) $(stage_scripts) flow/eco2.tcl $(ECO2_SPARES) $(ECO2_RECONNECT) \
	$(ECO2_START).odb

$(ECO2_FLOW)/eco2.stamp: flow-always | $(GRADE_TCL)
	@mkdir -p $(ECO2_FLOW)
	@{ sha256sum $(eco2_inputs) && $(foreach name,$(detail_route_settings),echo '$(name)=$($(name))' &&) true; } \
	  > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$@: inputs changed"; fi

# the mapping's simulation check runs first, but only the stamp's contents start the stage again
$(ECO2_FLOW)/eco2.odb $(ECO2_FLOW)/eco2.def $(ECO2_FLOW)/eco2.v &: $(ECO2_FLOW)/eco2.stamp $(ECO2_START).odb \
	| $(ECO2_DIR)/mapping.txt
	@echo "layout stage eco2"
	@$(ECO2_STAGE) $(PNR) flow/eco2.tcl > $(ECO2_FLOW)/eco2.log 2>&1 || \
	  { tail -n 40 $(ECO2_FLOW)/eco2.log; rm -f $(ECO2_FLOW)/eco2.odb $(ECO2_FLOW)/eco2.def; exit 1; }
	@cat $(ECO2_FLOW)/eco2.rpt

eco2: $(ECO2_FLOW)/eco2.odb $(ECO2_FLOW)/eco2.gds

$(ECO2_FLOW)/eco2.gds: $(FLOW_DIR)/gds.stamp $(ECO2_FLOW)/eco2.def
	@echo "layout stream $@"
	@MACROS="$(KIT_MACROS)" $(LAYOUT_PYTHON) flow/gds.py $(ECO2_FLOW)/eco2.def $@ > $(ECO2_FLOW)/eco2_gds.log 2>&1 || \
	  { tail -n 20 $(ECO2_FLOW)/eco2_gds.log; rm -f $@; exit 1; }
	@grep '^gds' $(ECO2_FLOW)/eco2_gds.log


# the project's checks and the hand-off views of the eco's layout, with the patched sources; the checks name their
# RTL files apart, so that no inner make takes the patched RTL for revision B's and lays it out again
ECO2_BENCH_FILES = $(addprefix $(ECO2_SRC)/,rtl/portia_pkg.sv rtl/portia_tables_pkg.sv model/portia_model_pkg.sv \
	tb/portia_tb_pkg.sv tb/portia_axis_checker.sv tb/portia_tb.sv)
ECO2_CHECKS = FINAL_DEF=$(ECO2_FLOW)/eco2.def FINAL_NETLIST=$(ECO2_FLOW)/eco2.v \
	CHECK_DIR=$(ECO2_DIR)/checks VIEWS_DIR=$(ECO2_DIR)/views VIEW_WORK=$(ECO2_DIR)/view_work \
	view_db=$(ECO2_FLOW)/eco2.odb CHECK_RTL_FILES="$(addprefix $(ECO2_SRC)/,$(RTL_FILES))" \
	BENCH_FILES="$(ECO2_BENCH_FILES)" SPARE_USED=$(ECO2_SPARES) \
	IR_POWER=$(BUILD)/signoff/$(TOP)_eco2/power/instances.tsv

eco2-views: $(ECO2_FLOW)/eco2.odb $(ECO2_SRC)/stamp
	$(MAKE) --no-print-directory views $(ECO2_CHECKS)

# the block's checks with the used spares listed, then the eco's own: masks, and the switch's reset on the RTL and
# on the final netlist, each with its self-test
eco2-checks: $(ECO2_FLOW)/eco2.odb $(ECO2_SRC)/stamp
	status=0; \
	$(MAKE) --no-print-directory -k checks $(ECO2_CHECKS) || status=1; \
	$(MAKE) --no-print-directory -k eco2-masks eco2-reset-x eco2-reset-x-netlist eco2-masks-selftest \
	  eco2-reset-x-selftest eco2-reset-x-netlist-selftest || status=1; \
	exit $$status

# hold of the eco stage's own extraction against sign-off, on the eco's layout; the estimates of the layout
# stages before routing are revision B's, since the eco changes none of them
eco2-hold-correlation: $(ECO2_FLOW)/eco2.odb
	$(MAKE) --no-print-directory hold-correlation HOLD_DIR=$(ECO2_DIR)/hold_correlation \
	  HOLD_FINAL_DB=$(ECO2_FLOW)/eco2.odb HOLD_EXTRACTED_SPEF=$(ECO2_FLOW)/eco2.spef \
	  HOLD_SIGNOFF_SPEF=$(BUILD)/signoff/$(TOP)_eco2/parasitics/FF.spef

# sign-off checks of the patched sources, as CI runs them
eco2-lock-bench: $(ECO2_SRC)/stamp
	signoff run $(ECO2_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco2-bench

# the patched reference model against its hand-computed cases
eco2-model-selftest: $(ECO2_SRC)/stamp
	$(SIM) $(ECO2_SRC)/rtl/portia_pkg.sv $(ECO2_SRC)/model/portia_model_pkg.sv $(ECO2_SRC)/tests/model_selftest.sv \
	  --top model_selftest --seed 1

# revision B's testbench and model, unchanged, on the eco's final netlist, each run of design.json; its words at
# 0x04 with bit 1 set now switch block records off, so runs that write them are expected to fail (tb/pending)
eco2-revb-bench: $(ECO2_FLOW)/eco2.v $(CELL_MODELS) $(PHYSICAL_MODELS)
	@mkdir -p $(ECO2_DIR)/revb_bench
	@sed -n 's/^ *"\(+test=[^"]*\)",\{0,1\}$$/\1/p' design.json > $(ECO2_DIR)/revb_bench/runs.txt
	@test -s $(ECO2_DIR)/revb_bench/runs.txt || { echo "no run found in design.json"; exit 1; }
	@status=0; while read -r arguments; do \
	  name=$$(echo "$$arguments" | tr -d '+' | tr ' =' '__'); log=$(ECO2_DIR)/revb_bench/$$name.log; \
	  $(SIM) $(call SIM_THREADS,$(CHECK_THREADS)) $(GATE_MODELS) $(ECO2_FLOW)/eco2.v $(BENCH_FILES) \
	    --top portia_tb --seed 1 $$arguments +period_ns=0.909 > $$log 2>&1; \
	  echo "$$arguments: $$(grep -h 'BENCH' $$log | tail -n 1)"; \
	  tail -n 1 $$log | grep -qx 'BENCH PASS' || status=1; \
	done < $(ECO2_DIR)/revb_bench/runs.txt; exit $$status
