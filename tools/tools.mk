SYNTH = gatesyn
PNR = laypnr -no_init -no_splash -exit -threads $(THREADS)
SIM = poppy sim
VERILATE = poppy verilate
EQCHECK = eqcheck

# $(call content_stamp,STAMP,FILES,SETTINGS) keeps the sha256 of the files' content and the settings in STAMP,
# and rewrites STAMP only when that sum changes, so a stage that depends on it reruns on content, not on dates
define content_stamp
@mkdir -p $(dir $1)
@sha256sum $2 > $1.list
@printf '%s\n' '$3' >> $1.list
@sum=$$(sha256sum < $1.list | cut -c1-64); if [ "$$(cat $1 2>/dev/null)" != "$$sum" ]; then echo $$sum > $1; fi
endef

.PHONY: FORCE
FORCE:


RTL_LIST ?= rtl/files.f
RTL_FILES = $(shell sed -e 's,//.*,,' -e 's,\#.*,,' $(RTL_LIST))

# synthesis
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC = constraints/$(TOP).func.sdc
SYNTH_INPUTS = $(RTL_LIST) $(RTL_FILES) tools/synth.tcl $(SYNTH_SDC) $(GRADE_TCL) /opt/signoff/sdc.tcl \
	$(KIT_SLOW_LIBS) $(KIT_MACRO_LIBS) $(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS) $(KIT_RC)

.PHONY: synth equivalence equivalence-final equivalence-spare-selftest

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/cells.txt

# the thread count is left out of the sum, since the netlist is the same at any count
$(SYNTH_DIR)/inputs.sha256: $(GRADE_TCL) FORCE
	$(call content_stamp,$@,$(SYNTH_INPUTS),$(TOP) $(shell $(SYNTH) --version))

$(SYNTH_NETLIST) $(SYNTH_DIR)/cells.txt &: $(SYNTH_DIR)/inputs.sha256
	rm -f $(SYNTH_NETLIST) $(SYNTH_DIR)/cells.txt
	$(SYNTH) tools/synth.tcl -top $(TOP) -files $(RTL_LIST) -sdc $(SYNTH_SDC) -out $(SYNTH_DIR) -threads $(THREADS) \
		-liberty "$(KIT_SLOW_LIBS) $(KIT_MACRO_LIBS)" -lef "$(KIT_TECH_LEF) $(KIT_CELL_LEFS) $(KIT_MACRO_LEFS)" \
		-rc $(KIT_RC) -read_dirs "$(GRADE_DIR) /opt/signoff" > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log || true
	@tail -n 3 $(SYNTH_DIR)/cells.txt

# equivalence of the placed netlist with the RTL, or of the synthesized one while no placed netlist exists
EQCHECK_DIR = $(LEVEL_BUILD)/eqcheck
EQCHECK_NETLIST ?= $(or $(wildcard $(FLOW_DIR)/3_place.v),$(SYNTH_NETLIST))
EQCHECK_WALL_S ?= 3600
EQCHECK_ARGS = -top $(TOP) -files $(RTL_LIST) -netlist $(EQCHECK_NETLIST) -hints $(SYNTH_DIR)/hints -work $(EQCHECK_DIR) \
	-liberty "$(KIT_SLOW_LIBS) $(KIT_MACRO_LIBS)" -clocks "pix_clk noc_clk" -constants "scan_en 0" \
	-remove_ports "scan_out"

equivalence: $(EQCHECK_DIR)/pass

$(EQCHECK_DIR)/inputs.sha256: $(EQCHECK_NETLIST) $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$@,$(EQCHECK_NETLIST) $(SYNTH_DIR)/inputs.sha256 $(RTL_LIST) $(RTL_FILES) tools/eqcheck.tcl tools/eqcheck.yaml,$(EQCHECK_ARGS) $(shell $(EQCHECK) --version))

$(EQCHECK_DIR)/pass: $(EQCHECK_DIR)/inputs.sha256
	rm -f $@
	tclsh tools/eqcheck.tcl $(EQCHECK_ARGS) -threads $(THREADS) -wall $(EQCHECK_WALL_S)
	touch $@
# simulator threads, and a run that records the activity of one window: $(call sim_window,SAIF,SCOPE,FROM_PS,TO_PS)
# records SCOPE from FROM_PS and stops the run at TO_PS; $(call sim_window_ended,SAIF) passes only if the run
# got there, and removes the escapes that the simulator puts before '.' and '$' in names, which the timer keeps
SIM_THREADS = --threads $(1) --build-threads $(1)
sim_window = --activity $(1).raw --activity-scope $(2) --activity-from $(3) -timeout $(4) --status $(1).status --status-ended
sim_window_ended = grep -q '^timeout ' $(1).status && sed -e 's/\\\([.$$]\)/\1/g' $(1).raw > $(1)

# the router's own commands that the layout stages call, kept apart from the stage scripts
export ROUTE_HOOKS = tools/route_hooks.tcl

# the proof on a bad input: the first spare inverter drives a functional register's D in place of its cone, and
# the proof must find the difference, which shows that the spares, left without loads in the real netlist, do not
# weaken it
EQCHECK_FAULT_DIR = $(EQCHECK_DIR)/spare_fault

equivalence-spare-selftest: $(EQCHECK_NETLIST) $(SYNTH_NETLIST)
	@mkdir -p $(EQCHECK_FAULT_DIR)
	python3 scripts/spare_fault.py $(EQCHECK_NETLIST) $(EQCHECK_FAULT_DIR)/netlist.v
	@if tclsh tools/eqcheck.tcl $(subst -netlist $(EQCHECK_NETLIST),-netlist $(EQCHECK_FAULT_DIR)/netlist.v,\
	  $(subst -work $(EQCHECK_DIR),-work $(EQCHECK_FAULT_DIR)/work,$(EQCHECK_ARGS))) -threads $(THREADS) \
	  -wall $(EQCHECK_WALL_S) > $(EQCHECK_FAULT_DIR)/eqcheck.log 2>&1; then \
	  echo "equivalence-spare-selftest: the proof passed a netlist with a spare in a functional cone"; exit 1; fi
	@grep -i 'verdict' $(EQCHECK_FAULT_DIR)/eqcheck.log | tail -n 1
	@grep -qi 'verdict: *not.equivalent\|verdict: *different' $(EQCHECK_FAULT_DIR)/eqcheck.log || \
	  { tail -n 20 $(EQCHECK_FAULT_DIR)/eqcheck.log; \
	  echo "equivalence-spare-selftest: the proof failed, but did not find the difference"; exit 1; }
	@echo "equivalence-spare-selftest: the netlist with the planted spare was refused"

# the final netlist of the layout, spare cells included, proved equal to the RTL directly; the layout's folder is
# set by the flow's make include, which comes after this one, so it is read in the recipe
equivalence-final:
	@test -f $(FLOW_DIR)/7_eco.v || { echo "equivalence-final: $(FLOW_DIR)/7_eco.v is missing"; exit 1; }
	$(MAKE) --no-print-directory equivalence EQCHECK_NETLIST=$(FLOW_DIR)/7_eco.v EQCHECK_DIR=$(LEVEL_BUILD)/eqcheck_final
