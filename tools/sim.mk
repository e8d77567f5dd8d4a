# ---------------------------------------------------------------------------
# sim.mk : testbench runs in the Poppy simulator
# ---------------------------------------------------------------------------

ifndef BENCH_MK
include tb/bench.mk
endif

POPPY_DIR   := $(BENCH_DIR)/poppy
POPPY_FILES := $(POPPY_DIR)/files.f
POPPY_SEED  ?= 1
POPPY_EXTRA ?=
POPPY_FLAGS := --timescale 1ns/1ps --threads 2 --top $(BENCH_TOP) --seed $(POPPY_SEED) $(POPPY_EXTRA)
POPPY_START := --two-state=random:$(POPPY_SEED) --two-state-module weathervane_dmx

.PHONY: sim sim-random sim-four-state $(addprefix sim-,$(BENCH_TESTS)) $(addprefix sim-random-,$(BENCH_TESTS))

# Models of the SRAM macro and the clock mux cell come first
$(POPPY_FILES): $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p $(POPPY_DIR)
	@printf '%s\n' $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $@

# Verdict: BENCH PASS from the bench, and exit 0, which an $error or a
# failed assertion in the design takes away
define poppy_run
	@poppy sim -f $(POPPY_FILES) $(POPPY_FLAGS) $(2) +test=$(1) $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD) \
	  > $(POPPY_DIR)/$(3).log 2>&1; status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(POPPY_DIR)/$(3).log | tail -1); \
	  asserts=$$(grep -c '^ERROR: ' $(POPPY_DIR)/$(3).log); \
	  printf '%-28s %s, exit %s, %s design assertion messages\n' $(3) "$${verdict:-no verdict}" $$status $$asserts; \
	  test $$status -eq 0 && test "$$verdict" = "BENCH PASS"
endef

# Four-state runs
$(addprefix sim-,$(BENCH_TESTS)): sim-%: $(POPPY_FILES)
	$(call poppy_run,$*,,$*)

# Random start state in the design
$(addprefix sim-random-,$(BENCH_TESTS)): sim-random-%: $(POPPY_FILES)
	$(call poppy_run,$*,$(POPPY_START),random.$*)

# Short four-state check that no control output is unknown after reset
sim-four-state: sim-reset_phases

sim: $(POPPY_FILES)
	@status=0; for test in $(BENCH_TESTS); do \
	  $(MAKE) -s -f tools/sim.mk sim-$$test || status=1; \
	done; exit $$status

sim-random: $(POPPY_FILES)
	@status=0; for test in $(BENCH_TESTS); do \
	  $(MAKE) -s -f tools/sim.mk sim-random-$$test || status=1; \
	done; exit $$status

# ---------------------------------------------------------------------------
# Scan shift simulation of the layout's netlist
# ---------------------------------------------------------------------------
# The kit's cell models with their unit delay, from an unknown start
SCAN_SIMULATE = poppy sim -DFUNCTIONAL -DUNIT_DELAY=\#1 --timescale 1ns/1ps --top scan_shift_tb

# ---------------------------------------------------------------------------
# Compiled runs of the bench and the unit testbenches
# ---------------------------------------------------------------------------
VERILATE = poppy verilate
