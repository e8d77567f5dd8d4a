# ---------------------------------------------------------------------------
# bench.mk : testbench builds and runs in Verilator
# ---------------------------------------------------------------------------

BENCH_MK       := 1
BENCH_DIR      ?= build/bench
BENCH_TOP      := weathervane_dmx_tb
BENCH_PERIOD   ?= 9.259
BENCH_JOBS     ?= 3
BENCH_TESTS    := workload worst_rows reconfigure lanes_out_of_step blocks \
                  mid_reset stalls headers reset_phases no_parity_and_rate protocol \
                  short_frames

# Design sources, packages first
BENCH_RTL      ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
BENCH_FILES    := tb/weathervane_dmx_tb.sv
BENCH_MODELS   := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv \
                  tb/models/sky130_fd_sc_hd__mux2_4.sv \
                  tb/models/sky130_fd_sc_hd__sdlclkp_4.sv
BENCH_ARGS     ?=
VERILATE       ?= verilator

VERILATOR_DIR  := $(BENCH_DIR)/verilator
VERILATOR_BIN  := $(VERILATOR_DIR)/obj/bench

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_TESTS))

bench-build: $(VERILATOR_BIN)

$(VERILATOR_BIN): $(BENCH_RTL) $(BENCH_FILES) $(BENCH_MODELS)
	@mkdir -p $(VERILATOR_DIR)
	$(VERILATE) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --top-module $(BENCH_TOP) \
	  --Mdir $(VERILATOR_DIR)/obj -o bench -j $(BENCH_JOBS) \
	  $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(VERILATOR_DIR)/build.log 2>&1 \
	  || { tail -20 $(VERILATOR_DIR)/build.log; exit 1; }

# One run per test, from the project root, as the sign-off runs do
$(addprefix bench-,$(BENCH_TESTS)): bench-%: $(VERILATOR_BIN)
	@$(VERILATOR_BIN) +test=$* $(BENCH_ARGS) +period_ns=$(BENCH_PERIOD) > $(VERILATOR_DIR)/run.$*.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(VERILATOR_DIR)/run.$*.log | tail -1); \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(VERILATOR_DIR)/run.$*.log); \
	  printf '%-20s %6s s  %s\n' $* "$$seconds" "$${verdict:-no verdict}"; \
	  test "$$verdict" = "BENCH PASS"

bench: $(VERILATOR_BIN)
	@status=0; for test in $(BENCH_TESTS); do \
	  $(MAKE) -s -f $(firstword $(MAKEFILE_LIST)) bench-$$test || status=1; \
	done; exit $$status
