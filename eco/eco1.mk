# release 1.2: correction bypass, a functional eco on the routed database of release 1.1
# the frozen sources stay as they are; the patches in eco/eco1 are applied to a copy in the build folder

ECO1_DIR = $(BUILD)/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO1_FLOW = $(ECO1_DIR)/flow
ECO1_NETLIST = $(ECO1_DIR)/synth/$(TOP).v
ECO1_CONFIG = signoff/$(TOP)_eco1.toml
ECO1_START = $(FLOW_DIR)/7_eco

.PHONY: eco1-source eco1-synth eco1-patch eco1 eco1-views eco1-checks eco1-eqcheck eco1-except eco1-hold-correlation \
	eco1-lock-bench eco1-model-selftest eco1-release11-bench

# patched copy of the RTL, model, testbench and design description, with paths into the copy
eco1-source: $(ECO1_SRC)/stamp

$(ECO1_SRC)/inputs.sha256: FORCE
	$(call content_stamp,$@,$(RTL_FILES) $(RTL_LIST) model/*.sv tb/*.sv $(shell find tests -type f) design.json $(ECO1_PATCHES),)

$(ECO1_SRC)/stamp: $(ECO1_SRC)/inputs.sha256
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/model $(ECO1_SRC)/tb $(ECO1_SRC)/tests $(ECO1_SRC)/design.json
	mkdir -p $(ECO1_SRC)
	cp -r rtl model tb tests design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; done
	sed -e 's,^rtl/,$(ECO1_SRC)/rtl/,' $(ECO1_SRC)/rtl/files.f > $(ECO1_SRC)/files.f
	sed -i -e 's,"rtl/,"$(ECO1_SRC)/rtl/,g' -e 's,"model/,"$(ECO1_SRC)/model/,g' -e 's,"tb/,"$(ECO1_SRC)/tb/,g' \
	  $(ECO1_SRC)/design.json
	touch $@

# synthesis of the patched RTL, with the release's own script and settings
eco1-synth: $(ECO1_NETLIST)

# the inner make names the same netlist as its own synthesis result
ifneq ($(SYNTH_DIR),$(ECO1_DIR)/synth)
$(ECO1_NETLIST): $(ECO1_SRC)/stamp FORCE
	$(MAKE) --no-print-directory synth RTL_LIST=$(ECO1_SRC)/files.f SYNTH_DIR=$(ECO1_DIR)/synth
endif

# the patch: cones of the changed registers, from the new netlist down to nets that the routed one has
ECO1_PATCH = $(ECO1_DIR)/patch/edits.tcl
eco1-patch: $(ECO1_PATCH)

$(ECO1_DIR)/patch/inputs.sha256: $(ECO1_NETLIST) $(ECO1_START).v FORCE
	$(call content_stamp,$@,flow/eco_patch.py $(ECO1_NETLIST) $(ECO1_START).v $(KIT_SLOW_LIBS),)

$(ECO1_PATCH): $(ECO1_DIR)/patch/inputs.sha256 $(ECO1_NETLIST) $(ECO1_START).v
	@mkdir -p $(dir $@)
	$(LAYOUT_PYTHON) flow/eco_patch.py --start $(ECO1_START).v --new $(ECO1_NETLIST) --liberty $(KIT_SLOW_LIBS) \
	  --edits $@.next --report $(ECO1_DIR)/patch/report.txt > $(ECO1_DIR)/patch/patch.log 2>&1 \
	  || { tail -n 20 $(ECO1_DIR)/patch/patch.log; rm -f $@.next; exit 1; }
	mv $@.next $@
	@head -n 4 $(ECO1_DIR)/patch/report.txt

# layout: the patch on the routed database, then the repairs and routing of the touched nets, in the
# timing eco's script; the second run repairs what the first one's routing left
ECO1_STAGE = FLOW_DIR=$(ECO1_FLOW) ECO_CHAINS_IN=$(FLOW_DIR)/3_gpl.chains ECO_CHAINS_OUT=$(ECO1_FLOW)/eco1.chains

$(ECO1_FLOW)/eco1_patch.stamp: $(ECO1_PATCH) $(ECO1_START).odb flow-always | $(GRADE_TCL)
	@mkdir -p $(ECO1_FLOW)
	@{ sha256sum $(eco_inputs) flow/eco_apply.tcl $(ECO1_PATCH) $(ECO1_START).odb $(ECO1_START).spef \
	  $(FLOW_DIR)/3_gpl.chains && $(foreach name,$(eco_settings),echo '$(name)=$($(name))' &&) true; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$@: inputs changed"; fi

$(ECO1_FLOW)/eco1_patch.odb $(ECO1_FLOW)/eco1.chains &: $(ECO1_FLOW)/eco1_patch.stamp $(ECO1_PATCH)
	@echo "layout stage eco1_patch"
	@$(ECO1_STAGE) ECO_NAME=eco1_patch ECO_START_DB=$(ECO1_START).odb ECO_PATCH=$(ECO1_PATCH) \
	  ECO_SPEF_SS=$(ECO1_START).spef ECO_SPEF_FF=$(ECO1_START).spef $(PNR) flow/eco.tcl \
	  > $(ECO1_FLOW)/eco1_patch.log 2>&1 || \
	  { tail -n 40 $(ECO1_FLOW)/eco1_patch.log; rm -f $(ECO1_FLOW)/eco1_patch.odb; exit 1; }
	@cat $(ECO1_FLOW)/eco1_patch.rpt

$(ECO1_FLOW)/eco1.stamp: flow-always | $(GRADE_TCL)
	@mkdir -p $(ECO1_FLOW)
	@{ sha256sum $(eco_inputs) && $(foreach name,$(eco_settings),echo '$(name)=$($(name))' &&) true; } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$@: inputs changed"; fi

$(ECO1_FLOW)/eco1.odb $(ECO1_FLOW)/eco1.def $(ECO1_FLOW)/eco1.v &: $(ECO1_FLOW)/eco1.stamp $(ECO1_FLOW)/eco1_patch.odb
	@echo "layout stage eco1"
	@$(ECO1_STAGE) ECO_NAME=eco1 ECO_START_DB=$(ECO1_FLOW)/eco1_patch.odb ECO_SPEF_SS= ECO_SPEF_FF= \
	  $(PNR) flow/eco.tcl > $(ECO1_FLOW)/eco1.log 2>&1 || \
	  { tail -n 40 $(ECO1_FLOW)/eco1.log; rm -f $(ECO1_FLOW)/eco1.odb $(ECO1_FLOW)/eco1.def; exit 1; }
	@cat $(ECO1_FLOW)/eco1.rpt

eco1: $(ECO1_FLOW)/eco1.odb $(ECO1_FLOW)/eco1.gds

$(ECO1_FLOW)/eco1.gds: $(FLOW_DIR)/gds.stamp $(ECO1_FLOW)/eco1.def
	@echo "layout stream $@"
	@MACROS="$(KIT_MACROS)" $(LAYOUT_PYTHON) flow/gds.py $(ECO1_FLOW)/eco1.def $@ > $(ECO1_FLOW)/eco1_gds.log 2>&1 || \
	  { tail -n 20 $(ECO1_FLOW)/eco1_gds.log; rm -f $@; exit 1; }
	@grep '^gds' $(ECO1_FLOW)/eco1_gds.log

# the frozen check's exceptions: start cells that the eco removed or moved, and the new registers, which join
# the clock tree; the list in the configuration is rewritten from the layout's change lists
eco1-except: $(ECO1_FLOW)/eco1.odb $(ECO1_PATCH)
	{ awk '$$1 == "removed" || $$1 == "moved" { print $$2 }' $(ECO1_FLOW)/eco1_patch.changes \
	    $(ECO1_FLOW)/eco1.changes; \
	  sed -n 's/^new register \([^ ]*\) .*/\1/p' $(ECO1_DIR)/patch/report.txt; } | sort -u > $(ECO1_DIR)/except.txt
	$(LAYOUT_PYTHON) -c "import re, sys; names = open(sys.argv[1]).read().split(); \
	  text = open(sys.argv[2]).read(); \
	  body = ''.join('  \"%s\",\n' % name for name in names); \
	  text = re.sub(r'except = \[(\]|.*?\n\])', lambda match: 'except = [\n' + body + ']', text, count=1, flags=re.S); \
	  open(sys.argv[2], 'w').write(text)" $(ECO1_DIR)/except.txt $(ECO1_CONFIG)
	@echo "$$(wc -l < $(ECO1_DIR)/except.txt) names in the frozen exceptions of $(ECO1_CONFIG)"

# the resynthesized netlist and the eco's final netlist, each against the patched RTL
eco1-eqcheck: $(ECO1_FLOW)/eco1.v $(ECO1_NETLIST)
	$(MAKE) --no-print-directory eqcheck EQCHECK_NETLIST=$(ECO1_NETLIST) \
	  RTL_LIST=$(ECO1_SRC)/files.f SYNTH_DIR=$(ECO1_DIR)/synth EQCHECK_DIR=$(ECO1_DIR)/eqcheck_synth
	$(MAKE) --no-print-directory -o $(ECO1_FLOW)/eco1.v eqcheck EQCHECK_NETLIST=$(ECO1_FLOW)/eco1.v \
	  RTL_LIST=$(ECO1_SRC)/files.f SYNTH_DIR=$(ECO1_DIR)/synth EQCHECK_DIR=$(ECO1_DIR)/eqcheck

# the project's checks and the hand-off views of the eco's layout, with the patched sources; an inner make that
# named the patched RTL list or synthesis folder would take them for release 1.1's and lay it out again, so
# the checks name their RTL files apart and the equivalence run holds the eco's netlist as it is
ECO1_BENCH_FILES = $(addprefix $(ECO1_SRC)/,rtl/portia_pkg.sv rtl/portia_tables_pkg.sv model/portia_model_pkg.sv \
	tb/portia_tb_pkg.sv tb/portia_axis_checker.sv tb/portia_tb.sv)
ECO1_CHECKS = FINAL_DEF=$(ECO1_FLOW)/eco1.def FINAL_NETLIST=$(ECO1_FLOW)/eco1.v \
	SCAN_CHAIN_LIST=$(ECO1_FLOW)/eco1.chains CHECK_DIR=$(ECO1_DIR)/checks VIEWS_DIR=$(ECO1_DIR)/views \
	VIEW_WORK=$(ECO1_DIR)/view_work view_db=$(ECO1_FLOW)/eco1.odb \
	CHECK_RTL_FILES="$(addprefix $(ECO1_SRC)/,$(RTL_FILES))" BENCH_FILES="$(ECO1_BENCH_FILES)"

eco1-views: $(ECO1_FLOW)/eco1.odb $(ECO1_SRC)/stamp
	$(MAKE) --no-print-directory views $(ECO1_CHECKS)

eco1-checks: $(ECO1_FLOW)/eco1.odb $(ECO1_SRC)/stamp
	$(MAKE) --no-print-directory -k checks $(ECO1_CHECKS)

# hold of the layout stages' estimates, the eco's own extraction and sign-off, on the eco's layout
eco1-hold-correlation: $(ECO1_FLOW)/eco1.odb
	$(MAKE) --no-print-directory hold-correlation HOLD_DIR=$(ECO1_DIR)/hold_correlation \
	  HOLD_FINAL_DB=$(ECO1_FLOW)/eco1.odb HOLD_EXTRACTED_SPEF=$(ECO1_FLOW)/eco1.spef \
	  HOLD_SIGNOFF_SPEF=$(BUILD)/signoff/$(TOP)_eco1/parasitics/FF.spef

# sign-off checks of the patched sources, as CI runs them
eco1-lock-bench: $(ECO1_SRC)/stamp
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/eco1-bench

# the patched reference model against its hand-computed cases
eco1-model-selftest: $(ECO1_SRC)/stamp
	$(SIM) $(ECO1_SRC)/rtl/portia_pkg.sv $(ECO1_SRC)/model/portia_model_pkg.sv $(ECO1_SRC)/tests/model_selftest.sv \
	  --top model_selftest --seed 1

# the release 1.1 testbench and model, unchanged, on the eco's final netlist, each run of design.json; they
# write random words at 0x04, which CONTROL now takes, so the runs are expected to fail (tb/pending)
ECO1_GATE_MODELS = $(ECO1_DIR)/checks/models/cells.v $(ECO1_DIR)/checks/models/physical.v $(CLOCK_GATE_MODEL) \
	$(MEMORY_MODELS)

eco1-release11-bench: $(ECO1_FLOW)/eco1.v
	@test -f $(ECO1_DIR)/checks/models/cells.v || { echo "run make eco1-checks first, for the cell models"; exit 1; }
	@mkdir -p $(ECO1_DIR)/release11_bench
	@sed -n 's/^ *"\(+test=[^"]*\)",\{0,1\}$$/\1/p' design.json > $(ECO1_DIR)/release11_bench/runs.txt
	@test -s $(ECO1_DIR)/release11_bench/runs.txt || { echo "no run found in design.json"; exit 1; }
	@status=0; while read -r arguments; do \
	  name=$$(echo "$$arguments" | tr -d '+' | tr ' =' '__'); log=$(ECO1_DIR)/release11_bench/$$name.log; \
	  $(SIM) $(call SIM_THREADS,$(CHECK_THREADS)) $(ECO1_GATE_MODELS) $(ECO1_FLOW)/eco1.v $(BENCH_FILES) \
	    --top portia_tb --seed 1 $$arguments +period_ns=0.909 > $$log 2>&1; \
	  echo "$$arguments: $$(grep -h 'BENCH' $$log | tail -n 1)"; \
	  tail -n 1 $$log | grep -qx 'BENCH PASS' || status=1; \
	done < $(ECO1_DIR)/release11_bench/runs.txt; exit $$status

# a picture of the eco's layout
$(ECO1_FLOW)/eco1.png: $(ECO1_FLOW)/eco1.def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl \
	  > $(ECO1_FLOW)/eco1_picture.log 2>&1 || { tail -n 20 $(ECO1_FLOW)/eco1_picture.log; exit 1; }
	@test -s $@ || { echo "$@ was not written"; exit 1; }
