# portia_lsc build: synthesis, layout stages and checks
# every result is rebuilt from committed files; build/ is scratch

export TOP := portia_lsc
export BUILD := build
export THREADS ?= 8

SIGNOFF_CONFIG = signoff/$(TOP).toml

include constraints/grade.mk
include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/instances.mk
include scripts/correlation.mk
include tests/mutants.mk
include tests/units.mk

.PHONY: all lock-bench model-selftest early mutants coverage signoff ci clean

all: place

# sign-off checks of the sources: lock, design description and testbench
lock-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(BUILD)/signoff/coverage

# constraints and taps on the placed layout
early: $(FLOW_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.def

# the reference model against hand-computed cases
model-selftest:
	$(SIM) rtl/portia_pkg.sv model/portia_model_pkg.sv tests/model_selftest.sv --top model_selftest --seed 1

# the whole sign-off: every check of the command on the final layout, then the project's own checks and the
# equivalence proof of the final netlist against the RTL
signoff: eco views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) || status=1; \
	$(MAKE) -k checks equivalence-final || status=1; \
	exit $$status

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*
