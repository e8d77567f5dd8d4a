# ---------------------------------------------------------------------------
# lanes.mk : testbench runs of the two- and three-lane builds
# ---------------------------------------------------------------------------

ifndef BENCH_MK
include tb/bench.mk
endif

LANES_COUNTS    ?= 2 3
LANES_SOURCE    ?= rtl
LANES_DIR       ?= build/lanes
LANES_JOBS      ?= 4
LANES_SECONDS   ?= 120
LANES_FLAGS     ?=
LANES_DESIGN    ?= design.json
LANES_ROW_LIMIT := 256
VERILATE        ?= verilator

LANES_RUNS := $(addprefix lanes-run-,$(LANES_COUNTS))

CI_TARGETS += lanes-check

.PHONY: lanes-check $(LANES_RUNS)

# Every count runs, even after a failure
lanes-check:
	@status=0; for lanes in $(LANES_COUNTS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) lanes-run-$$lanes || status=1; \
	done; exit $$status

# The testbench never overrides a parameter, so each count is built from a
# fresh copy of the RTL whose top has that count as its default.
$(LANES_RUNS): lanes-run-%:
	@rm -rf $(LANES_DIR)/rtl_$* $(LANES_DIR)/bench_$*
	@mkdir -p $(LANES_DIR)/rtl_$* $(LANES_DIR)/bench_$*
	@cp $(LANES_SOURCE)/*.sv $(LANES_DIR)/rtl_$*/
	@sed -i 's/^\(  parameter int RS_LANES *= *\)[0-9][0-9]*$$/\1$*/' $(LANES_DIR)/rtl_$*/weathervane_dmx.sv
	@grep -q '^  parameter int RS_LANES = $*$$' $(LANES_DIR)/rtl_$*/weathervane_dmx.sv \
	  || { echo "RS_LANES $*: the top's default could not be set in $(LANES_DIR)/rtl_$*"; exit 1; }

# Runs as the sign-off bench takes them, which must be the bench's own list
	@python3 -c 'import json; [print(entry) for entry in json.load(open("$(LANES_DESIGN)"))["bench"]["plusargs"]]' \
	  > $(LANES_DIR)/bench_$*/runs.txt
	@listed=$$(sed -n 's/.*+test=\([^ ]*\).*/\1/p' $(LANES_DIR)/bench_$*/runs.txt | LC_ALL=C sort -u | tr '\n' ' '); \
	  test "$$listed" = "$(sort $(BENCH_TESTS)) " \
	  || { echo "RS_LANES $*: $(LANES_DESIGN) runs ($$listed) differ from BENCH_TESTS"; exit 1; }

# Build
	@$(VERILATE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module $(BENCH_TOP) $(LANES_FLAGS) \
	  --Mdir $(LANES_DIR)/bench_$*/obj -o bench -j $(LANES_JOBS) $(BENCH_MODELS) \
	  $$(ls $(LANES_DIR)/rtl_$*/*_pkg.sv) $$(ls $(LANES_DIR)/rtl_$*/*.sv | grep -v '_pkg\.sv$$') $(BENCH_FILES) \
	  > $(LANES_DIR)/bench_$*/build.log 2>&1 \
	  || { tail -20 $(LANES_DIR)/bench_$*/build.log; echo "RS_LANES $*: build failed"; exit 1; }

# Every run must end on BENCH PASS with no error, and the workload run must
# print the row interval, within its limit, and the decode time.
	@work=$(LANES_DIR)/bench_$*; status=0; runs=0; passed=0; \
	while read -r plusargs; do \
	  name=test=$$(echo $$plusargs | sed 's/.*+test=\([^ ]*\).*/\1/'); \
	  log=$$work/run.$$name.log; \
	  timeout $(LANES_SECONDS) $$work/obj/bench $$plusargs +period_ns=$(BENCH_PERIOD) < /dev/null > $$log 2>&1; \
	  code=$$?; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  verdict=$${verdict:-no verdict}; \
	  if [ $$code -eq 124 ]; then verdict="timed out after $(LANES_SECONDS) s"; fi; \
	  runs=$$((runs + 1)); \
	  if [ $$code -eq 0 ] && [ "$$verdict" = "BENCH PASS" ] && ! grep -qE '%Error|BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); \
	  else \
	    status=1; \
	    verdict="$$verdict, exit $$code, see $$log"; \
	  fi; \
	  printf 'RS_LANES %s  %-24s %s\n' $* "$$name" "$$verdict"; \
	done < $$work/runs.txt; \
	figures=$$work/run.test=workload.log; \
	row=$$(sed -n 's/^FIGURE row_cycles \([0-9][0-9]*\)$$/\1/p' $$figures 2>/dev/null | tail -1); \
	decode=$$(sed -n 's/^FIGURE decode_cycles \([0-9][0-9]*\)$$/\1/p' $$figures 2>/dev/null | tail -1); \
	ready=$$(sed -n 's/^FIGURE ready_low_cycles \([0-9][0-9]*\)$$/\1/p' $$figures 2>/dev/null | tail -1); \
	if [ -z "$$row" ] || [ -z "$$decode" ]; then \
	  echo "RS_LANES $*: a figure is missing from $$figures"; status=1; \
	elif [ $$row -gt $(LANES_ROW_LIMIT) ]; then \
	  echo "RS_LANES $*: bench_row_cycles $$row is over $(LANES_ROW_LIMIT)"; status=1; \
	fi; \
	echo "RS_LANES $*: $$passed of $$runs runs pass, bench_row_cycles $${row:-missing}" \
	  "(limit $(LANES_ROW_LIMIT)), decode time of a 72-row frame $${decode:-missing} cycles," \
	  "ldpc_ready low $${ready:-missing} cycles"; \
	exit $$status
