# portia_lsc build: synthesis, layout stages and checks
# every result is rebuilt from committed files; build/ is scratch

export TOP := portia_lsc
export BUILD := build
export THREADS ?= 8

# levels: one design hardened twice, the released outline and the compact derivative, each with its own settings
# (flow/LEVEL.mk), sign-off configuration and build folder; synthesis and the grade are shared
LEVELS = portia_lsc portia_lsc_compact
export LEVEL ?= portia_lsc
ifeq ($(filter $(LEVEL),$(LEVELS)),)
$(error LEVEL is one of $(LEVELS))
endif
SIGNOFF_CONFIG = signoff/$(LEVEL).toml

# the level's build folder is set ahead of the includes, whose rules name it when they are read
LEVEL_BUILD = $(if $(filter portia_lsc,$(LEVEL)),$(BUILD),$(BUILD)/$(LEVEL))

include constraints/grade.mk
include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/instances.mk
include scripts/correlation.mk
include tests/mutants.mk
include tests/units.mk

.PHONY: all lock-bench lock-design model-selftest early mutants coverage signoff signoff-level ci clean

all: place

# sign-off checks of the sources: lock, design description and testbench
lock-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out $(BUILD)/signoff/coverage

# the level's own configuration against the lock, without the testbench that both levels share
lock-design:
	signoff run $(SIGNOFF_CONFIG) --only lock,design --out $(LEVEL_BUILD)/signoff/lock

# constraints and taps on the placed layout
early: $(FLOW_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/3_place.def --out $(LEVEL_BUILD)/signoff/early

# the reference model against hand-computed cases
model-selftest:
	$(SIM) rtl/portia_pkg.sv model/portia_model_pkg.sv tests/model_selftest.sv --top model_selftest --seed 1

# the whole sign-off of each level: every check of the command on the final layout, then the project's own checks
# and the equivalence proof of the final netlist against the RTL
signoff:
	status=0; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory signoff-level LEVEL=$$level || status=1; \
	done; \
	exit $$status

signoff-level: eco views
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) || status=1; \
	$(MAKE) -k checks equivalence-final || status=1; \
	echo "signoff-level $(LEVEL): status $$status"; \
	exit $$status

ci:
	bash .ci/run

clean:
	rm -rf $(BUILD)/*
