# ============================================================================
# Makefile  Build, test and sign-off targets of the block
# ============================================================================

.DEFAULT_GOAL := place

SIGNOFF_CONFIG := signoff/todi_itdb.toml
SIGNOFF_JOBS   := 4

# ----------------------------------------------------------------------------
# Implementation flow and own checks
# ----------------------------------------------------------------------------

include flow/flow.mk
include flow/checks.mk

# ----------------------------------------------------------------------------
# Protocol models (outside CI)
# ----------------------------------------------------------------------------

include model/model.mk

# ----------------------------------------------------------------------------
# RTL lint
# ----------------------------------------------------------------------------

LINT_MODELS := macros/fakeram7_64x256.sv macros/fakeram7_64x28.sv tests/xcheck/icg_model.sv

.PHONY: lint
lint:
	@mkdir -p $(LOGS)
	verilator --lint-only -Wall flow/lint.vlt \
	  --top-module $(DESIGN) $(RTL_FILES) $(LINT_MODELS) > $(LOGS)/lint.log 2>&1 \
	  || (cat $(LOGS)/lint.log; exit 1)
	@echo "lint: clean"

# ----------------------------------------------------------------------------
# Function checks by the sign-off command
# ----------------------------------------------------------------------------

.PHONY: bench mutants
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/mutants

# ----------------------------------------------------------------------------
# Testbench runs outside the sign-off command
# ----------------------------------------------------------------------------

.PHONY: two-lane pad-fault reset-random bench-extra
two-lane:
	tests/run_two_lane.sh

pad-fault:
	tests/run_pad_fault.sh

reset-random:
	tests/run_reset_random.sh

bench-extra: two-lane pad-fault reset-random

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci
ci: lint bench xcheck ci-flow
