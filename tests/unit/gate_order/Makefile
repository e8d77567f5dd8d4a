# ---------------------------------------------------------------------------
# Makefile : gated clock ordering check in Verilator
# ---------------------------------------------------------------------------

BUILD ?= ../../../build/unit_gate_order
VERILATE ?= verilator
MODEL := ../../../tb/models/sky130_fd_sc_hd__sdlclkp_4.sv

.PHONY: all broken

# The gated clock must capture the count from before its edge
all:
	$(VERILATE) --binary --timing -Wno-fatal -Wno-lint --top-module gate_order_tb \
	  --Mdir $(BUILD) -o bench $(MODEL) gate_order_tb.sv > /dev/null
	$(BUILD)/bench | tee $(BUILD)/run.log
	grep -q '^BENCH PASS' $(BUILD)/run.log

# A register-generated clock captures the new count in zero-delay
# simulation, which this check must report as a failure
broken:
	$(VERILATE) --binary --timing -Wno-fatal -Wno-lint --top-module gate_order_tb \
	  --Mdir $(BUILD) -o bench $(MODEL) gate_order_tb.sv > /dev/null
	$(BUILD)/bench +divider | tee $(BUILD)/broken.log
	! grep -q '^BENCH PASS' $(BUILD)/broken.log
