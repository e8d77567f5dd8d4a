# ===========================================================================
# flow.mk : tool command lines for synthesis, layout and equivalence
# ===========================================================================

SYNTH_THREADS ?= 8
LAYOUT_CORES  ?= 8
GATESYN       ?= gatesyn
LAYPNR        ?= laypnr
EQCHECK       ?= eqcheck

SYNTH_DONT_USE = sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 \
                 sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__sdf* \
                 sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SLOW_LIB) $(SRAM_LIB)" SYNTH_LEFS="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(CLOCK_GATE) \
	SYNTH_UNITS="$(UNITS)" SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|ERROR" $(SYNTH_DIR)/synth.log || true

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# The flow's stock synthesis step is bypassed: make gets the netlist and its
# constraints as finished files (-o), and the stages after them are cleared
# here whenever their inputs change.
LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_WORK)) \
         OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(LAYOUT_CORES) \
         SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
         -o $(abspath $(RESULTS))/1_2_yosys.v -o $(abspath $(RESULTS))/1_2_yosys.sdc

layout-floorplan: $(RESULTS)/1_2_yosys.v
	$(LAYOUT) floorplan

layout-place: layout-floorplan $(FLOW_WORK)/place.cleared
	$(LAYOUT) place

layout-cts: layout-place $(FLOW_WORK)/cts.cleared
	$(LAYOUT) cts

layout-route: layout-cts $(FLOW_WORK)/route.cleared
	$(LAYOUT) route

layout-gds: layout-route
	$(LAYOUT) finish

# The flow's databases are the router's own: DEF is what other tools read
$(FLOW_WORK)/%.def: $(RESULTS)/%.odb
	DEF_FROM=$(abspath $<) DEF_TO=$(abspath $@) $(LAYPNR) -exit flow/write_def.tcl > $@.log 2>&1

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------
EQUIV_DIR = $(FLOW_WORK)/equiv

equiv-check: $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/out
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/out/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/out/st
	$(GATESYN) ref --top $(TOP) --lib $(SLOW_LIB) --lib $(SRAM_LIB) \
	  -o $(EQUIV_DIR)/out/ref.v --findings $(EQUIV_DIR)/out/findings.txt \
	  $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['out/ref.v', 'out/ref.v.boxes']" \
	  "  - ['out/net.v', 'out/ref.v.boxes']" \
	  "verilog_design1_top: '$(TOP)'" \
	  "verilog_design2_top: '$(TOP)'" \
	  "liberty_files: ['$(SLOW_LIB)', '$(abspath $(SRAM_LIB))']" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "clock: ['clk_core']" \
	  "reset: {rst_n: 0}" \
	  "reset_cycles: 8" \
	  "hints: ['out/st']" \
	  "budget_wall_s: 3000" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; exit $$status
