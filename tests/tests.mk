# ---------------------------------------------------------------------------
# tests.mk : model, unit and function checks
# ---------------------------------------------------------------------------

SIGNOFF_CONFIG   := signoff/weathervane_dmx.toml
FUNCTION_CHECKS  ?= lock,design,bench,coverage,mutants

.PHONY: model-test unit-test unit-core function-check function-check-120

# Reference model
model-test:
	python3 -m pytest -q -p no:cacheprovider model/tests

# Unit testbenches, built by the compiler that VERILATE names. The core
# units run on every seed of UNIT_SEEDS, because the start state and the
# random traffic change with the seed.
UNIT_SEEDS    ?= 1 2 3 4 5 6 7 8 9 10
UNIT_CORE_DIR ?= build/unit_core

unit-core:
	VERILATE="$(VERILATE)" SEEDS="$(UNIT_SEEDS)" BUILD_DIR="$(abspath $(UNIT_CORE_DIR))" \
	  bash tests/unit/core/run.sh

# The RS, output and gate order benches also run their deliberately broken
# builds, each of which must fail (the RS Makefile's default target runs
# both)
unit-test: unit-core
	$(MAKE) -C tests/unit/rs VERILATE="$(VERILATE)"
	$(MAKE) -C tests/unit/output VERILATE="$(VERILATE)" all broken
	$(MAKE) -C tests/unit/gate_order VERILATE="$(VERILATE)" all broken

# Sign-off function checks on the RTL
function-check:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) --out build/signoff_function

# The 120 MHz grade's design file and its bench runs at that period
function-check-120:
	signoff run signoff/weathervane_dmx_120.toml --only lock,design,bench --out build/signoff_function_120

CI_TARGETS += model-test unit-test function-check function-check-120

# Four-state run: no control output unknown after reset
.PHONY: four-state
four-state: sim-four-state

CI_TARGETS     += four-state
SIGNOFF_CHECKS += four-state
