# ===========================================================================
# metal_sources.mk : patched sources of the release 2.2 metal ECO
# ===========================================================================

# Release 2.1's patches stay as they are, and the k code is carried by four
# more patches on top of them, applied here to a copy of its own.
METAL_DIR     ?= build/metal
METAL_SRC     := $(METAL_DIR)/src
METAL_PATCHES := $(ECO_PATCHES) eco/k_code_doc.patch eco/k_code_model.patch eco/k_code_cases.patch \
                 eco/k_code_rtl.patch

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------
$(METAL_DIR)/sources.sha256: $(METAL_PATCHES) $(ECO_BASE) FORCE
	$(content_stamp)

$(METAL_SRC)/patched: $(METAL_DIR)/sources.sha256
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)/tests
	cp -r rtl model doc $(METAL_SRC)/
	cp -r tests/cases $(METAL_SRC)/tests/
	for patch in $(METAL_PATCHES); do \
	  patch -d $(METAL_SRC) -p1 --quiet --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	touch $@

.PHONY: metal-sources
metal-sources: $(METAL_SRC)/patched

# ---------------------------------------------------------------------------
# Function checks of the change
# ---------------------------------------------------------------------------
METAL_CASES        := $(METAL_SRC)/tests/cases
METAL_RTL_FILES    := $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/metal_design.json"))["files"]))')
METAL_BENCH_DIR    ?= $(METAL_DIR)/function_bench
METAL_BENCH_PERIOD ?= $(ECO_BENCH_PERIOD)

.PHONY: metal-model-test metal-case-check metal-bench metal-function-check metal-function-check-120 \
        metal-four-state metal-lanes-check

# Reference model with the k code
metal-model-test: $(METAL_SRC)/patched
	python3 -m pytest -q -p no:cacheprovider $(METAL_SRC)/model/tests

# Release 2.2's cases against release 2.1's: within 2.1's frames only the
# k code may differ, and the appended frames are listed
metal-case-check: $(ECO_SRC)/patched $(METAL_SRC)/patched
	python3 eco/compare_cases.py --k-code $(ECO_CASES) $(METAL_CASES)

# The twelve runs on the patched RTL and cases, built as eco-bench builds them
metal-bench: $(METAL_SRC)/patched
	@mkdir -p $(METAL_BENCH_DIR)
	@status=0; \
	$(MAKE) --no-print-directory -f tb/bench.mk bench VERILATE=verilator BENCH_DIR=$(METAL_BENCH_DIR) \
	  BENCH_RTL="$(METAL_RTL_FILES)" BENCH_ARGS=+cases=$(METAL_CASES) BENCH_PERIOD=$(METAL_BENCH_PERIOD) \
	  > $(METAL_BENCH_DIR)/runs.txt 2>&1 || status=1; \
	cat $(METAL_BENCH_DIR)/runs.txt; \
	awk '$$3 == "s" { total += $$2 } END { printf "%-20s %6.3f s\n", "total", total }' $(METAL_BENCH_DIR)/runs.txt; \
	exit $$status

# Sign-off function checks of the metal configurations: the 108 MHz one with
# coverage and mutants, the 120 MHz one with its bench runs at that period
metal-function-check: $(METAL_SRC)/patched
	signoff run signoff/weathervane_dmx_metal.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/metal_function

metal-function-check-120: $(METAL_SRC)/patched
	signoff run signoff/weathervane_dmx_metal_120.toml --only lock,design,bench --out build/signoff/metal_function_120

# Four-state reset run and the two- and three-lane builds, on the patched
# RTL with the patched cases
metal-four-state: metal-sources
	@$(MAKE) --no-print-directory sim-four-state BENCH_DIR=$(METAL_DIR)/bench \
	  BENCH_RTL="$(METAL_RTL_FILES)" BENCH_ARGS=+cases=$(METAL_CASES)

metal-lanes-check: metal-sources
	@$(MAKE) --no-print-directory lanes-check LANES_SOURCE=$(METAL_SRC)/rtl LANES_DESIGN=eco/metal_design.json \
	  LANES_DIR=$(METAL_DIR)/lanes

CI_TARGETS += metal-model-test metal-case-check metal-function-check metal-function-check-120
