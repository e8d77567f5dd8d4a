# ---------------------------------------------------------------------------
# Makefile : unit testbenches of the parser, unit FIFO and transport port
# ---------------------------------------------------------------------------

ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/unit_output
JOBS      ?= 4
VERILATOR ?= $(or $(VERILATE),verilator)

VFLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
          --build-jobs $(JOBS) -I$(ROOT)/rtl -Imodels

PKG  := $(ROOT)/rtl/dmx_pkg.sv
SRAM := models/bank_sram.sv

# The FIFO bench runs the bank wrapper itself, with its clock gate and the
# macro model, so that the gated SRAM clock is tested at unit level
MACRO := $(ROOT)/rtl/clock_gate.sv $(ROOT)/tb/models/sky130_fd_sc_hd__sdlclkp_4.sv \
         $(ROOT)/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv $(ROOT)/rtl/bank_sram.sv

parser_SOURCES         := $(PKG) frame_model.sv models/frame_buffer_model.sv $(ROOT)/rtl/parser.sv tb_parser.sv
unit_fifo_SOURCES      := $(MACRO) $(ROOT)/rtl/unit_fifo.sv tb_unit_fifo.sv
transport_port_SOURCES := $(ROOT)/rtl/transport_port.sv tb_transport_port.sv
output_path_SOURCES    := $(PKG) frame_model.sv models/frame_buffer_model.sv $(SRAM) \
                          $(ROOT)/rtl/parser.sv $(ROOT)/rtl/unit_fifo.sv $(ROOT)/rtl/transport_port.sv \
                          tb_output_path.sv

BENCHES := parser unit_fifo transport_port output_path
SEEDS   ?= 1 2 3

# Benches of gated units, run again with every gate open
SCAN_BENCHES := unit_fifo output_path

# Each broken run must fail; BENCH:INJECT pairs, or BENCH:INJECT:MESSAGE
# where MESSAGE is the pattern of the check that must catch the run, with a
# dot for each space
BROKEN := parser:word parser:crc parser:fence parser:stray parser:start parser:reads parser:credit \
          parser:kcode parser:new parser:headers \
          unit_fifo:data unit_fifo:capacity unit_fifo:pop unit_fifo:latency \
          unit_fifo:sram_open:SRAM.clock.open.without.its.access \
          unit_fifo:sram_closed:read.[0-9a-f]+,.expected \
          transport_port:order transport_port:hold transport_port:rate transport_port:robin transport_port:edge \
          output_path:byte output_path:start output_path:status

.PHONY: all scan broken clean $(BENCHES)

all: $(BENCHES) scan
	@echo "unit tests passed"

define bench_rules
$(BUILD)/$(1)/V$(1): $$($(1)_SOURCES)
	@mkdir -p $(BUILD)/$(1)
	$(VERILATOR) $(VFLAGS) --top-module tb_$(1) -Mdir $(BUILD)/$(1) -o V$(1) $$^ > $(BUILD)/$(1)/build.log

$(1): $(BUILD)/$(1)/V$(1)
	@for seed in $(SEEDS); do \
	  timeout 300 $(BUILD)/$(1)/V$(1) +seed=$$$$seed > $(BUILD)/$(1)/seed$$$$seed.log 2>&1; \
	  if grep -q "^BENCH PASS" $(BUILD)/$(1)/seed$$$$seed.log && ! grep -q "BENCH FAIL" $(BUILD)/$(1)/seed$$$$seed.log; then \
	    echo "$(1) seed $$$$seed: pass"; \
	  else \
	    echo "$(1) seed $$$$seed: FAIL (see $(BUILD)/$(1)/seed$$$$seed.log)"; exit 1; \
	  fi; \
	done
endef

$(foreach bench,$(BENCHES),$(eval $(call bench_rules,$(bench))))

# With scan_en at 1 every gate is open, and since the gated registers keep
# their hold conditions, the run must print what seed 1 printed without it
scan: $(SCAN_BENCHES)
	@for bench in $(SCAN_BENCHES); do \
	  log=$(BUILD)/$$bench/scan_seed1.log; \
	  timeout 300 $(BUILD)/$$bench/V$$bench +seed=1 +scan_en > $$log 2>&1; \
	  grep -v '^- ' $(BUILD)/$$bench/seed1.log > $(BUILD)/$$bench/seed1.results; \
	  if ! grep -q "^BENCH PASS" $$log || grep -q "BENCH FAIL" $$log; then \
	    echo "$$bench +scan_en: FAIL (see $$log)"; exit 1; \
	  elif ! grep -v '^- ' $$log | cmp -s - $(BUILD)/$$bench/seed1.results; then \
	    echo "$$bench +scan_en: FAIL, results differ from seed 1 without it (see $$log)"; exit 1; \
	  else \
	    echo "$$bench +scan_en: pass, same results"; \
	  fi; \
	done

broken: $(foreach bench,$(BENCHES),$(BUILD)/$(bench)/V$(bench))
	@set -f; for entry in $(BROKEN); do \
	  bench=$${entry%%:*}; rest=$${entry#*:}; inject=$${rest%%:*}; \
	  message=$${rest#$$inject}; message=$${message#:}; \
	  log=$(BUILD)/$$bench/broken_$$inject.log; \
	  timeout 300 $(BUILD)/$$bench/V$$bench +seed=1 +inject=$$inject > $$log 2>&1; \
	  if grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "$$bench +inject=$$inject: not caught"; exit 1; \
	  elif [ -n "$$message" ] && ! grep -Eq "$$message" $$log; then \
	    echo "$$bench +inject=$$inject: failed without '$$message' (see $$log)"; exit 1; \
	  elif [ -n "$$message" ]; then \
	    echo "$$bench +inject=$$inject: caught: $$(grep -m1 -E "$$message" $$log)"; \
	  else \
	    echo "$$bench +inject=$$inject: caught: $$(grep -m1 -E 'BENCH FAIL|Assertion failed|%Error' $$log)"; \
	  fi; \
	done

clean:
	rm -rf $(BUILD)
