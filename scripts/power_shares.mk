# ===========================================================================
# power_shares.mk : register load and clock shares of the workload
# ===========================================================================

POWER_SHARES_HOME := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))

# The bench's models, period and compiler, when this file is used alone
ifndef BENCH_MK
-include tools/sim.mk
endif
ifndef BENCH_MK
include tb/bench.mk
endif

CHECK_DIR          ?= build/checks
POWER_SHARES_DIR   ?= $(CHECK_DIR)/power
POWER_SHARES_WORK  ?= $(POWER_SHARES_DIR)/shares
POWER_SHARES_TSV   ?= $(POWER_SHARES_DIR)/shares.tsv
POWER_SHARES_TEST  ?= workload
POWER_SHARES_JOBS  ?= 4
POWER_SHARES_LIMIT ?= 1800

# Further groups to count at any width; each must exist in the RTL
POWER_SHARES_EXTRA ?=

POWER_SHARES_TOOL  := python3 $(POWER_SHARES_HOME)/power_shares.py
POWER_SHARES_BIN   := $(POWER_SHARES_WORK)/obj/monitor

.PHONY: power-shares

# ---------------------------------------------------------------------------
# Groups, gates and SRAMs of the RTL as it stands, then one bench run
# ---------------------------------------------------------------------------
# A register row counts the edges of its reference clock, a clock or gate
# row counts clk_core edges, and for an SRAM the clocked cycles are accesses
# (csb0 low) and the loaded cycles are writes. The table is written only
# when the bench passes and every listed row was counted.
power-shares:
	@rm -f $(POWER_SHARES_TSV)
	@mkdir -p $(POWER_SHARES_WORK)
	$(POWER_SHARES_TOOL) generate --design design.json --work $(POWER_SHARES_WORK) \
	  --models $(BENCH_MODELS) $(if $(strip $(POWER_SHARES_EXTRA)),--extra $(POWER_SHARES_EXTRA))

	$(VERILATE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module power_shares_monitor \
	  --Mdir $(POWER_SHARES_WORK)/obj -o monitor -j $(POWER_SHARES_JOBS) \
	  -f $(POWER_SHARES_WORK)/files.f > $(POWER_SHARES_WORK)/build.log 2>&1 \
	  || { tail -20 $(POWER_SHARES_WORK)/build.log; exit 1; }

	@start=$$(date +%s); \
	  timeout $(POWER_SHARES_LIMIT) $(POWER_SHARES_BIN) +test=$(POWER_SHARES_TEST) $(BENCH_ARGS) \
	    +period_ns=$(BENCH_PERIOD) > $(POWER_SHARES_WORK)/run.log 2>&1; status=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(POWER_SHARES_WORK)/run.log | tail -1); \
	  echo "$(POWER_SHARES_TEST): $${verdict:-no verdict}, exit $$status, $$(( $$(date +%s) - start )) s"; \
	  test $$status -eq 0

	$(POWER_SHARES_TOOL) collect --rows $(POWER_SHARES_WORK)/rows.tsv \
	  --log $(POWER_SHARES_WORK)/run.log --output $(POWER_SHARES_TSV)
	@test -s $(POWER_SHARES_TSV)
