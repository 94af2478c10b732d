INSTANCE_REPORT = $(CHECK_DIR)/instance_classes.rpt
PLACEMENT_DEF ?= $(FLOW_DIR)/3_gpl.def

# a SPEF, or placement for the estimate, times the scan links too
INSTANCE_PARASITICS ?=

.PHONY: instance-classes instance-classes-selftest

instance-classes: $(FINAL_DEF) $(NETLIST) $(PLACEMENT_DEF) $(SCAN_CHAIN_LIST) $(filter-out placement,$(INSTANCE_PARASITICS))
	@mkdir -p $(CHECK_DIR)
	@$(call run_check,CHECK_DEF=$(FINAL_DEF) CHECK_NETLIST=$(NETLIST) CHECK_PLACEMENT_DEF=$(PLACEMENT_DEF) \
	  CHECK_CHAINS=$(SCAN_CHAIN_LIST) CHECK_REPORT=$(INSTANCE_REPORT) CHECK_SDC=$(FUNC_MODE_SDC) \
	  CHECK_PARASITICS=$(INSTANCE_PARASITICS) $(check_session) scripts/instance_classes.tcl,$(CHECK_DIR)/instance_classes.log)

# split2 carries a repair prefix that no rule knows
INSTANCE_CASE = tests/cases/instance_classes_bad

instance-classes-selftest:
	$(call expect_miss,instance-classes,env CHECK_DEF=$(INSTANCE_CASE)/layout.def CHECK_NETLIST=$(INSTANCE_CASE)/netlist.v \
	  CHECK_PLACEMENT_DEF=$(INSTANCE_CASE)/placement.def CHECK_CHAINS=$(INSTANCE_CASE)/chains \
	  CHECK_REPORT=$(CHECK_DIR)/selftest/instance_classes.rpt $(check_session) scripts/instance_classes.tcl,^unclassified split2 .BUFx2)

REPAIR_REPORT = $(CHECK_DIR)/repair_causes.rpt
REPAIR_GRADE ?= $(GRADE_TCL)

# sign-off's parasitics time the final layout, and an empty name leaves that part untimed
REPAIR_SPEF_SS ?= $(BUILD)/signoff/$(LEVEL)/parasitics/SS.spef
REPAIR_SPEF_FF ?= $(BUILD)/signoff/$(LEVEL)/parasitics/FF.spef

repair_session = CHECK_PLACEMENT_DEF=$(PLACEMENT_DEF) CHECK_DEF=$(FINAL_DEF) CHECK_NETLIST=$(NETLIST) \
	CHECK_CLASSES=$(INSTANCE_REPORT) CHECK_SDC=$(FUNC_MODE_SDC) CHECK_GRADE=$(REPAIR_GRADE) \
	$(check_session) scripts/repair_causes.tcl

.PHONY: repair-causes repair-causes-selftest

repair-causes: instance-classes $(REPAIR_GRADE) $(REPAIR_SPEF_SS) $(REPAIR_SPEF_FF)
	@$(call run_check,CHECK_PART=placement CHECK_REPORT=$(CHECK_DIR)/repair_causes.placement.rpt \
	  $(repair_session),$(CHECK_DIR)/repair_causes.placement.log)
	@$(call run_check,CHECK_PART=setup CHECK_PARASITICS=$(REPAIR_SPEF_SS) \
	  CHECK_REPORT=$(CHECK_DIR)/repair_causes.setup.rpt $(repair_session),$(CHECK_DIR)/repair_causes.setup.log)
	@$(call run_check,CHECK_PART=hold CHECK_PARASITICS=$(REPAIR_SPEF_FF) \
	  CHECK_REPORT=$(CHECK_DIR)/repair_causes.hold.rpt $(repair_session),$(CHECK_DIR)/repair_causes.hold.log)
	@cat $(foreach part,placement setup hold,$(CHECK_DIR)/repair_causes.$(part).rpt) > $(REPAIR_REPORT)

# rebuffer2 hangs on a net that nothing drives
REPAIR_CASE = tests/cases/repair_causes_bad

repair-causes-selftest: $(REPAIR_GRADE)
	$(call expect_miss,repair-causes,env CHECK_PART=placement CHECK_PLACEMENT_DEF=$(REPAIR_CASE)/placement.def \
	  CHECK_DEF=$(REPAIR_CASE)/placement.def CHECK_NETLIST=$(REPAIR_CASE)/netlist.v \
	  CHECK_CLASSES=$(REPAIR_CASE)/instance_classes.rpt CHECK_SDC=$(FUNC_MODE_SDC) CHECK_GRADE=$(REPAIR_GRADE) \
	  CHECK_REPORT=$(CHECK_DIR)/selftest/repair_causes.rpt $(check_session) scripts/repair_causes.tcl,^repair-causes: no tree for rebuffer2)
