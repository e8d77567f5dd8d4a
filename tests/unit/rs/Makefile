# ---------------------------------------------------------------------------
# Makefile : RS lane, key equation and erasure locator unit tests
# ---------------------------------------------------------------------------

HERE    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT    := $(abspath $(HERE)/../../..)
BUILD   ?= $(ROOT)/build/unit_rs
SEED    ?= 1
THREADS ?= 4
PLUSARGS ?=

RTL := $(addprefix $(ROOT)/rtl/,dmx_pkg.sv rs_pkg.sv clock_gate.sv phase_clock_gates.sv rs_erasure.sv \
         rs_syndrome.sv rs_key_equation.sv rs_chien_forney.sv rs_writeback.sv rs_lane.sv) \
       $(ROOT)/tb/models/sky130_fd_sc_hd__sdlclkp_4.sv

VERILATOR := $(or $(VERILATE),verilator) --binary --timing -j $(THREADS) --assert -Wno-fatal -Wno-lint -Wno-style --quiet -MAKEFLAGS --quiet

.PHONY: check all erasure lane key random scan closed broken clean

# Every normal run, then every broken one
check: all broken

all: erasure lane key random scan closed

MODEL := $(addprefix $(ROOT)/model/,gf256.py rs_codec.py)

$(BUILD)/lane.hex $(BUILD)/erasure.hex $(BUILD)/key.hex: $(HERE)/rs_vectors.py $(MODEL)
	mkdir -p $(BUILD)
	python3 $(HERE)/rs_vectors.py --seed $(SEED) --lane $(BUILD)/lane.hex --erasure $(BUILD)/erasure.hex \
	  --key $(BUILD)/key.hex

$(BUILD)/erasure_obj/Vrs_erasure_tb: $(RTL) $(HERE)/rs_erasure_tb.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module rs_erasure_tb -Mdir $(BUILD)/erasure_obj $(RTL) $(HERE)/rs_erasure_tb.sv

$(BUILD)/lane_obj/Vrs_lane_tb: $(RTL) $(HERE)/rs_bank_model.sv $(HERE)/rs_lane_tb.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module rs_lane_tb -Mdir $(BUILD)/lane_obj $(RTL) \
	  $(HERE)/rs_bank_model.sv $(HERE)/rs_lane_tb.sv

# Registers without reset start at random values here too
$(BUILD)/key_obj/Vrs_key_equation_tb: $(RTL) $(HERE)/rs_key_equation_tb.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --x-initial unique --x-assign unique --top-module rs_key_equation_tb -Mdir $(BUILD)/key_obj \
	  $(RTL) $(HERE)/rs_key_equation_tb.sv

# Registers without reset start at random values
$(BUILD)/random_obj/Vrs_lane_tb: $(RTL) $(HERE)/rs_bank_model.sv $(HERE)/rs_lane_tb.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --x-initial unique --x-assign unique --top-module rs_lane_tb -Mdir $(BUILD)/random_obj \
	  $(RTL) $(HERE)/rs_bank_model.sv $(HERE)/rs_lane_tb.sv

$(BUILD)/closed_obj/Vrs_closed_phase_tb: $(RTL) $(HERE)/rs_bank_model.sv $(HERE)/rs_closed_phase_tb.sv
	mkdir -p $(BUILD)
	$(VERILATOR) --top-module rs_closed_phase_tb -Mdir $(BUILD)/closed_obj $(RTL) \
	  $(HERE)/rs_bank_model.sv $(HERE)/rs_closed_phase_tb.sv

# ---------------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------------

LANE_RUN   := $(BUILD)/lane_obj/Vrs_lane_tb +vectors=$(BUILD)/lane.hex +verilator+seed+$(SEED) $(PLUSARGS)
KEY_RUN    := $(BUILD)/key_obj/Vrs_key_equation_tb +vectors=$(BUILD)/key.hex +verilator+seed+$(SEED) \
              +verilator+rand+reset+2 $(PLUSARGS)
CLOSED_RUN := $(BUILD)/closed_obj/Vrs_closed_phase_tb +verilator+seed+$(SEED) $(PLUSARGS)

erasure: $(BUILD)/erasure_obj/Vrs_erasure_tb $(BUILD)/erasure.hex
	$< +vectors=$(BUILD)/erasure.hex $(PLUSARGS)

lane: $(BUILD)/lane_obj/Vrs_lane_tb $(BUILD)/lane.hex
	$(LANE_RUN) > $(BUILD)/lane.log 2>&1; status=$$?; cat $(BUILD)/lane.log; exit $$status

key: $(BUILD)/key_obj/Vrs_key_equation_tb $(BUILD)/key.hex
	$(KEY_RUN) > $(BUILD)/key.log 2>&1; status=$$?; cat $(BUILD)/key.log; exit $$status

# Loads offered to the lane's gates with the decode phase closed
closed: $(BUILD)/closed_obj/Vrs_closed_phase_tb
	$(CLOSED_RUN) > $(BUILD)/closed.log 2>&1; status=$$?; cat $(BUILD)/closed.log; exit $$status

random: $(BUILD)/random_obj/Vrs_lane_tb $(BUILD)/lane.hex
	for seed in 2 3 4; do \
	  $< +vectors=$(BUILD)/lane.hex +verilator+seed+$$seed +verilator+rand+reset+2 +stall=40 $(PLUSARGS) || exit 1; \
	done

# With scan_en at 1 every gate is open, and since the gated registers keep
# their hold conditions, the run must print exactly what the run above did
define scan_run
	@$(2) +scan_en > $(BUILD)/$(1)_scan.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)_scan.log; echo "$(1) +scan_en: FAIL (see $(BUILD)/$(1)_scan.log)"; exit 1; }
	@grep -v '^- ' $(BUILD)/$(1).log > $(BUILD)/$(1).results
	@grep -v '^- ' $(BUILD)/$(1)_scan.log | cmp -s - $(BUILD)/$(1).results \
	  || { echo "$(1) +scan_en: FAIL, results differ from the run without it (see $(BUILD)/$(1)_scan.log)"; exit 1; }
	@echo "$(1) +scan_en: pass, same results"
endef

scan: lane key
	$(call scan_run,lane,$(LANE_RUN))
	$(call scan_run,key,$(KEY_RUN))

# ---------------------------------------------------------------------------
# Broken runs
# ---------------------------------------------------------------------------

# BENCH:BREAK:MESSAGE, where MESSAGE is the pattern of the check that must
# catch the run, with a dot for each space
BROKEN := key:array_open:array.clock.open.without.its.load \
          key:array_closed:key.equation.differs.from.the.model \
          key:list_open:list.clock.open.without.its.load \
          key:list_closed:correction.buffer.differs.from.the.model \
          lane:accumulator_open:accumulator.clock.open.without.its.load \
          lane:accumulator_closed:bytes.differ.from.the.golden \
          lane:entry_open:entry.clock.open.without.its.load \
          lane:entry_closed:bytes.differ.from.the.golden \
          closed:phase_open_lane:lane.accumulator:.[1-9][0-9]*.clock.edges.and.[1-9] \
          closed:phase_open_lane:lane.entry:.[1-9][0-9]*.clock.edges.and.[1-9] \
          closed:phase_open_array:unit.array:.[1-9][0-9]*.clock.edges.and.[1-9] \
          closed:phase_open_accumulator:unit.accumulator:.[1-9][0-9]*.clock.edges.and.[1-9] \
          closed:phase_open_list:unit.list:.[1-9][0-9]*.clock.edges.and.[1-9] \
          closed:phase_open_entry:unit.entry:.[1-9][0-9]*.clock.edges.and.[1-9] \
          closed:no_load:lane.accumulator:.no.load.offered \
          closed:no_load:lane.entry:.no.load.offered \
          closed:no_load:unit.array:.no.load.offered \
          closed:no_load:unit.accumulator:.no.load.offered \
          closed:no_load:unit.list:.no.load.offered \
          closed:no_load:unit.entry:.no.load.offered

broken: $(BUILD)/lane_obj/Vrs_lane_tb $(BUILD)/key_obj/Vrs_key_equation_tb $(BUILD)/closed_obj/Vrs_closed_phase_tb \
        $(BUILD)/lane.hex $(BUILD)/key.hex
	@set -f; for entry in $(BROKEN); do \
	  bench=$${entry%%:*}; rest=$${entry#*:}; name=$${rest%%:*}; message=$${rest#*:}; \
	  log=$(BUILD)/broken_$$name.log; \
	  case $$bench in \
	    lane)   timeout 600 $(LANE_RUN) +break=$$name > $$log 2>&1 ;; \
	    key)    timeout 600 $(KEY_RUN) +break=$$name > $$log 2>&1 ;; \
	    closed) timeout 600 $(CLOSED_RUN) +break=$$name > $$log 2>&1 ;; \
	  esac; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "$$bench +break=$$name: not caught"; exit 1; \
	  elif ! grep -Eq "$$message" $$log; then \
	    echo "$$bench +break=$$name: exit $$status without '$$message' (see $$log)"; exit 1; \
	  else \
	    echo "$$bench +break=$$name: caught: $$(grep -m1 -E "$$message" $$log)"; \
	  fi; \
	done

clean:
	rm -rf $(BUILD)/erasure_obj $(BUILD)/lane_obj $(BUILD)/key_obj $(BUILD)/random_obj $(BUILD)/closed_obj \
	  $(BUILD)/lane.hex $(BUILD)/erasure.hex $(BUILD)/key.hex $(addprefix $(BUILD)/,lane.log key.log closed.log \
	  lane_scan.log key_scan.log lane.results key.results) $(BUILD)/broken_*.log
