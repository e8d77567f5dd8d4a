# ---------------------------------------------------------------------------
# Makefile : RS lane, key equation and erasure locator unit tests
# ---------------------------------------------------------------------------

HERE    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ROOT    := $(abspath $(HERE)/../../..)
BUILD   ?= $(ROOT)/build/unit_rs
SEED    ?= 1
THREADS ?= 4
PLUSARGS ?=

RTL := $(addprefix $(ROOT)/rtl/,dmx_pkg.sv rs_pkg.sv rs_erasure.sv rs_syndrome.sv \
         rs_key_equation.sv rs_chien_forney.sv rs_writeback.sv rs_lane.sv)

VERILATOR := $(or $(VERILATE),verilator) --binary --timing -j $(THREADS) --assert -Wno-fatal -Wno-lint -Wno-style --quiet -MAKEFLAGS --quiet

.PHONY: all erasure lane key random clean

all: erasure lane key random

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

erasure: $(BUILD)/erasure_obj/Vrs_erasure_tb $(BUILD)/erasure.hex
	$< +vectors=$(BUILD)/erasure.hex $(PLUSARGS)

lane: $(BUILD)/lane_obj/Vrs_lane_tb $(BUILD)/lane.hex
	$< +vectors=$(BUILD)/lane.hex +verilator+seed+$(SEED) $(PLUSARGS)

key: $(BUILD)/key_obj/Vrs_key_equation_tb $(BUILD)/key.hex
	$< +vectors=$(BUILD)/key.hex +verilator+seed+$(SEED) +verilator+rand+reset+2 $(PLUSARGS)

random: $(BUILD)/random_obj/Vrs_lane_tb $(BUILD)/lane.hex
	for seed in 2 3 4; do \
	  $< +vectors=$(BUILD)/lane.hex +verilator+seed+$$seed +verilator+rand+reset+2 +stall=40 $(PLUSARGS) || exit 1; \
	done

clean:
	rm -rf $(BUILD)/erasure_obj $(BUILD)/lane_obj $(BUILD)/key_obj $(BUILD)/random_obj $(BUILD)/lane.hex \
	  $(BUILD)/erasure.hex $(BUILD)/key.hex
