# checks of the release 1.4 eco against revision B. The layouts are not prerequisites, so that a check never
# starts the eco's layout stage again, as for eco2-equivalence.
ECO2_CHECK_DIR = $(ECO2_DIR)/checks

.PHONY: eco2-check-spares eco2-masks eco2-masks-selftest eco2-reset-x eco2-reset-x-selftest eco2-reset-x-netlist \
	eco2-reset-x-netlist-selftest

# spares after the eco, with the mapping's cells as used
eco2-check-spares:
	@test -f $(ECO2_FLOW)/eco2.def || { echo "eco2-check-spares: $(ECO2_FLOW)/eco2.def is missing"; exit 1; }
	@$(MAKE) --no-print-directory -o $(ECO2_FLOW)/eco2.def check-spares FINAL_DEF=$(ECO2_FLOW)/eco2.def \
	  SPARE_USED=$(ECO2_SPARES) CHECK_DIR=$(ECO2_CHECK_DIR)

# masks: only metal and vias from M1 and V1 up may differ; the DEF comparison adds the nets and layers touched
eco2-masks:
	@test -f $(FLOW_DIR)/7_eco.gds -a -f $(ECO2_FLOW)/eco2.gds || { echo "eco2-masks: a GDS is missing"; exit 1; }
	@$(call run_check,$(LAYOUT_PYTHON) scripts/mask_diff.py $(FLOW_DIR)/7_eco.gds $(ECO2_FLOW)/eco2.gds \
	  --threads $(CHECK_THREADS),$(ECO2_CHECK_DIR)/masks.log)
	@$(call run_check,python3 scripts/def_diff.py $(FLOW_DIR)/7_eco.def $(ECO2_FLOW)/eco2.def,$(ECO2_CHECK_DIR)/def_diff.log)

eco2-masks-selftest:
	@test -f $(ECO2_FLOW)/eco2.gds || { echo "eco2-masks-selftest: $(ECO2_FLOW)/eco2.gds is missing"; exit 1; }
	@mkdir -p $(CHECK_DIR)/selftest
	@$(LAYOUT_PYTHON) scripts/gds_plant.py $(ECO2_FLOW)/eco2.gds $(CHECK_DIR)/selftest/eco2_gate.gds 7/0
	$(call expect_miss,eco2-masks,$(LAYOUT_PYTHON) scripts/mask_diff.py $(ECO2_FLOW)/eco2.gds \
	  $(CHECK_DIR)/selftest/eco2_gate.gds --threads $(CHECK_THREADS),^MISS mask_diff base layer 7/0)

# the statistics switch known and 0 at the release of the minimum reset, with the bench's own output checks
ECO2_RESET_X = $(SIM) $$(sed -e 's,//.*,,' -e 's,\#.*,,' $(ECO2_SRC)/files.f) $(MEMORY_MODELS) $(CLOCK_GATE_MODEL) \
	tests/reset_x_tb.sv tests/reset_x_eco2.sv --top reset_x_eco2_tb --seed 1

eco2-reset-x: $(ECO2_SRC)/stamp
	@$(call run_check,$(ECO2_RESET_X),$(ECO2_CHECK_DIR)/reset_x.log)

eco2-reset-x-selftest: $(ECO2_SRC)/stamp
	$(call expect_miss,eco2-reset-x,$(ECO2_RESET_X) +reset_cycles=1,^MISS reset_x_eco2 )

# on the eco netlist the switch is held in spare flops, which the mapping names
eco2_switch_flops = $$(awk -F, '$$2 == "SDFHx1" && $$3 ~ /^u_config\.(shadow|frame)_stats_off\[[0-9]\]$$/ \
	{ name = toupper(substr($$3, 10)); sub(/\[/, "_", name); sub(/\]/, "", name); printf "+define+%s=%s ", name, $$1 }' \
	$(ECO2_SPARES))
ECO2_RESET_X_NETLIST = $(SIM) $(call SIM_THREADS,$(CHECK_THREADS)) $(CELL_MODELS) $(ECO2_CHECK_DIR)/physical.v $(CLOCK_GATE_MODEL) $(MEMORY_MODELS) \
	$(ECO2_FLOW)/eco2.v tests/reset_x_tb.sv tests/reset_x_eco2.sv --top reset_x_eco2_tb --seed 1 \
	+define+RESET_X_NETLIST $(eco2_switch_flops)

# empty modules for the taps, fill and decap of the eco netlist, as for check-scan
$(ECO2_CHECK_DIR)/physical.v: FORCE
	@test -f $(ECO2_FLOW)/eco2.v || { echo "$(ECO2_FLOW)/eco2.v is missing"; exit 1; }
	@mkdir -p $(dir $@)
	@grep -oE '^ *(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*' $(ECO2_FLOW)/eco2.v | sort -u \
	  | awk '{print "module " $$1 ";\nendmodule"}' > $@

eco2-reset-x-netlist: $(CELL_MODELS) $(ECO2_CHECK_DIR)/physical.v
	@$(call run_check,$(ECO2_RESET_X_NETLIST),$(ECO2_CHECK_DIR)/reset_x_netlist.log)

eco2-reset-x-netlist-selftest: $(CELL_MODELS) $(ECO2_CHECK_DIR)/physical.v
	$(call expect_miss,eco2-reset-x-netlist,$(ECO2_RESET_X_NETLIST) +reset_cycles=1,^MISS reset_x_eco2 )
