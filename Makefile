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
include eco/eco2.mk
include eco/eco2_checks.mk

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

# the whole sign-off of both configurations: every check of the command on revision B's final layout and on the
# metal-only eco of release 1.4, each followed by the project's own checks and the equivalence proof of its final
# netlist against its RTL
signoff: eco views eco2 eco2-views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) || status=1; \
	$(MAKE) -k checks equivalence-final || status=1; \
	signoff run $(ECO2_CONFIG) -j $(THREADS) || status=1; \
	$(MAKE) -k eco2-checks eco2-equivalence || status=1; \
	exit $$status

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*
