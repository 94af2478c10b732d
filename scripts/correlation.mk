# hold slack of the layout stages' estimates against the extracted final layout
HOLD_DIR ?= $(LEVEL_BUILD)/hold_correlation
HOLD_CTS_DB ?= $(FLOW_DIR)/4_cts.odb
HOLD_GRT_DB ?= $(FLOW_DIR)/5_grt.odb
HOLD_GRT_LOG ?= $(FLOW_DIR)/5_grt.log
HOLD_FINAL_DB ?= $(FLOW_DIR)/7_eco.odb
HOLD_EXTRACTED_SPEF ?= $(FLOW_DIR)/7_eco.spef
HOLD_SIGNOFF_SPEF ?= $(BUILD)/signoff/$(LEVEL)/parasitics/FF.spef
HOLD_REPORT ?= $(HOLD_DIR)/hold_correlation.rpt

hold_tables = $(addprefix $(HOLD_DIR)/,cts.endpoints grt.endpoints signoff.endpoints extracted.endpoints)
hold_scripts = scripts/hold_correlation.tcl flow/libraries.tcl flow/constraints.tcl $(FUNC_SDC)

# $(call hold_endpoints,DB,PARASITICS) times every hold end of DB at FF
define hold_endpoints
	@mkdir -p $(HOLD_DIR)
	@echo "hold endpoints $@"
	@HOLD_STEP=endpoints HOLD_DB=$(1) HOLD_PARASITICS=$(2) HOLD_TABLE=$@ $(PNR) scripts/hold_correlation.tcl \
	  > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
endef

.PHONY: hold-correlation path-compare

hold-correlation: $(HOLD_REPORT)

$(HOLD_DIR)/cts.endpoints: $(HOLD_CTS_DB) $(hold_scripts)
	$(call hold_endpoints,$(HOLD_CTS_DB),placement)
$(HOLD_DIR)/grt.endpoints: $(HOLD_GRT_DB) $(hold_scripts)
	$(call hold_endpoints,$(HOLD_GRT_DB),global_routing)
$(HOLD_DIR)/signoff.endpoints: $(HOLD_FINAL_DB) $(HOLD_SIGNOFF_SPEF) $(hold_scripts)
	$(call hold_endpoints,$(HOLD_FINAL_DB),$(HOLD_SIGNOFF_SPEF))
$(HOLD_DIR)/extracted.endpoints: $(HOLD_FINAL_DB) $(HOLD_EXTRACTED_SPEF) $(hold_scripts)
	$(call hold_endpoints,$(HOLD_FINAL_DB),$(HOLD_EXTRACTED_SPEF))

$(HOLD_REPORT): $(hold_tables) $(HOLD_GRT_LOG)
	@HOLD_STEP=compare HOLD_REPORT=$@ HOLD_GRT_LOG=$(HOLD_GRT_LOG) HOLD_CTS_TABLE=$(HOLD_DIR)/cts.endpoints \
	  HOLD_GRT_TABLE=$(HOLD_DIR)/grt.endpoints HOLD_SIGNOFF_TABLE=$(HOLD_DIR)/signoff.endpoints \
	  HOLD_EXTRACTED_TABLE=$(HOLD_DIR)/extracted.endpoints tclsh scripts/hold_correlation.tcl
	@cat $@

# register paths of pix_clk at SS, the layout's worst against another layout of the same design, each with
# its own extraction
PATH_DIR ?= $(LEVEL_BUILD)/path_compare
PATH_LAYOUT_DB ?= $(FLOW_DIR)/7_eco.odb
PATH_LAYOUT_SPEF ?= $(FLOW_DIR)/7_eco.spef
PATH_BASE_DB ?= $(BUILD)/att3/flow/7_eco.odb
PATH_BASE_SPEF ?= $(BUILD)/att3/flow/7_eco.spef
PATH_COUNT ?= 200
PATH_DETAIL ?= 20
PATH_REPORT ?= $(PATH_DIR)/path_compare.rpt
path_scripts = scripts/path_compare.tcl flow/libraries.tcl flow/constraints.tcl $(FUNC_SDC)

# $(call path_table,DB,SPEF,ENDPOINTS)
define path_table
	@mkdir -p $(PATH_DIR)
	@echo "register paths $@"
	@PATH_STEP=paths PATH_DB=$(1) PATH_SPEF=$(2) PATH_ENDPOINTS=$(3) PATH_COUNT=$(PATH_COUNT) PATH_TABLE=$@ \
	  $(PNR) scripts/path_compare.tcl > $@.log 2>&1 || { tail -n 20 $@.log; exit 1; }
endef

path-compare: $(PATH_REPORT)

$(PATH_DIR)/layout.paths: $(PATH_LAYOUT_DB) $(PATH_LAYOUT_SPEF) $(path_scripts)
	$(call path_table,$(PATH_LAYOUT_DB),$(PATH_LAYOUT_SPEF),)
$(PATH_DIR)/base.paths: $(PATH_DIR)/layout.paths $(PATH_BASE_DB) $(PATH_BASE_SPEF) $(path_scripts)
	$(call path_table,$(PATH_BASE_DB),$(PATH_BASE_SPEF),$(PATH_DIR)/layout.paths)

$(PATH_REPORT): $(PATH_DIR)/layout.paths $(PATH_DIR)/base.paths
	@PATH_STEP=compare PATH_LAYOUT_TABLE=$(PATH_DIR)/layout.paths PATH_BASE_TABLE=$(PATH_DIR)/base.paths \
	  PATH_DETAIL=$(PATH_DETAIL) PATH_REPORT=$@ tclsh scripts/path_compare.tcl
	@cat $@
