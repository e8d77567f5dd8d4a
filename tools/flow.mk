# ===========================================================================
# flow.mk : tool command lines for synthesis, layout and equivalence
# ===========================================================================

SYNTH_THREADS ?= 8
LAYOUT_CORES  ?= 8
GATESYN       ?= gatesyn
LAYPNR        ?= laypnr
EQCHECK       ?= eqcheck

# Commands under the names that the project's own scripts use
ROUTER        ?= $(LAYPNR)
TIMING_SHELL  ?= $(LAYPNR)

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
	SYNTH_UNITS="$(UNITS)" SYNTH_FILES="$(RTL_FILES)" SYNTH_SDC=$(LAYOUT_SDC) \
	$(GATESYN) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|ERROR" $(SYNTH_DIR)/synth.log || true

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# The tree balance after the tree estimates wires from the kit's rules
export CLOCK_ESTIMATE_TCL := $(abspath tools/clock_estimate.tcl)

# The flow's stock synthesis step is bypassed: make gets the netlist and its
# constraints as finished files (-o), and the stages after them are cleared
# here whenever their inputs change.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_WORK)) \
         OPENROAD_EXE=$(shell command -v $(LAYPNR)) NUM_CORES=$(LAYOUT_CORES) \
         SYNTH_NETLIST_FILES=$(abspath $(SYNTH_NETLIST)) \
         -o $(abspath $(RESULTS))/1_2_yosys.v -o $(abspath $(RESULTS))/1_2_yosys.sdc

layout-floorplan: $(RESULTS)/1_2_yosys.v
	$(LAYOUT_FLOW) floorplan

layout-place: layout-floorplan $(FLOW_WORK)/place.cleared
	$(LAYOUT_FLOW) place

layout-cts: layout-place $(FLOW_WORK)/cts.cleared
	$(LAYOUT_FLOW) cts

layout-global-route: layout-cts $(FLOW_WORK)/route.cleared
	$(LAYOUT_FLOW) grt

layout-route: layout-cts $(FLOW_WORK)/route.cleared
	$(LAYOUT_FLOW) route

layout-gds: layout-route
	$(LAYOUT_FLOW) finish

# The flow's databases are the router's own: DEF is what other tools read
$(FLOW_WORK)/%.def: $(RESULTS)/%.odb
	DEF_FROM=$(abspath $<) DEF_TO=$(abspath $@) $(LAYPNR) -exit flow/write_def.tcl > $@.log 2>&1

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder. Each job therefore runs in the real path of its own folder, with
# the reference, the netlists and the synthesis stages in out/ below it.
EQUIV_WORK    ?= build/equiv
EQUIV_THREADS ?= 4
EQUIV_BUDGET  ?= 300
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_LIBS     = $(SLOW_LIB) $(SRAM_LIB)
EQUIV_COMMA   := ,
EQUIV_LIBERTY  = $(subst ' ','$(EQUIV_COMMA) ',$(foreach lib,$(EQUIV_LIBS),'$(realpath $(lib))'))

# The layout jobs prove the last database that the flow has written
LAYOUT_STAGES        = 3_place 4_cts 5_route 6_final
EQUIV_LAYOUT_DB     ?= $(lastword $(wildcard $(LAYOUT_STAGES:%=$(RESULTS)/%.odb)))
EQUIV_SCAN_OUTPUTS   = scan_out
EQUIV_CLOCK_GATES    = sky130_fd_sc_hd__sdlclkp_*
EQUIV_PHYSICAL_CELLS = sky130_fd_sc_hd__tapvpwrvgnd_* sky130_fd_sc_hd__fill_* \
                       sky130_fd_sc_hd__decap_* sky130_ef_sc_hd__decap_* sky130_fd_sc_hd__diode_*

# Fresh folder of job $(1) with its job file from template $(2)
define equiv_folder
rm -rf $(EQUIV_WORK)/$(1)
mkdir -p $(EQUIV_WORK)/$(1)/out
sed -e "s|@TOP@|$(TOP)|" -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
  -e "s|@BUDGET@|$(EQUIV_BUDGET)|" tools/equiv/$(2) > $(EQUIV_WORK)/$(1)/job.yaml
endef

# RTL reference and synthesis stages of job $(1), with reference options $(2)
define equiv_reference
cp -r $(SYNTH_DIR)/stages $(EQUIV_WORK)/$(1)/out/stages
$(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBS)) $(2) \
  -o $(EQUIV_WORK)/$(1)/out/ref.v --findings $(EQUIV_WORK)/$(1)/out/findings.txt \
  $(RTL_FILES) > $(EQUIV_WORK)/$(1)/ref.log 2>&1 || (tail -5 $(EQUIV_WORK)/$(1)/ref.log; exit 1)
endef

# Exit 0 alone passes: 1 is a difference, 2 no verdict, 3 to 5 a refused job
define equiv_run
cd -P $(EQUIV_WORK)/$(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; grep -h "Verdict:" eqcheck.log | sed "s/.*Verdict:/Verdict:/"; \
  [ $$status -eq 0 ] || (grep -h "diagnosis:" eqcheck.log | sed "s/.*diagnosis:/diagnosis:/" | cut -c1-300 | head -8); \
  echo "equivalence $(1): exit $$status"; exit $$status
endef

.PHONY: equiv-check equiv-synth equiv-layout
equiv-check: equiv-synth equiv-layout

equiv-synth: $(EQUIV_NETLIST) $(SRAM_LIB)
	$(call equiv_folder,synth,job.yaml)
	$(call equiv_reference,synth,)
	cp $(EQUIV_NETLIST) $(EQUIV_WORK)/synth/out/net.v
	$(call equiv_run,synth)

# The scan outputs leave both designs, because the stitched chains drive
# them in the layout while the RTL ties them low. The tree builder copies a
# clock gate for each tap that its registers reach, and a search with free
# registers finds no partner for these copies. The RTL is therefore proved
# against the netlist with the copies folded back, and that netlist against
# the layout's own register by register, where copies are allowed.
equiv-layout: $(SYNTH_NETLIST) $(SRAM_LIB)
	@[ -n "$(EQUIV_LAYOUT_DB)" ] || (echo "equivalence layout: no database in $(RESULTS)"; exit 1)
	@echo "equivalence layout: $(EQUIV_LAYOUT_DB)"
	$(call equiv_folder,layout,job.yaml)
	$(call equiv_reference,layout,$(addprefix --remove-port ,$(EQUIV_SCAN_OUTPUTS)))
	$(call equiv_folder,gate_copies,gate_copies.yaml)
	NETLIST_FROM=$(abspath $(EQUIV_LAYOUT_DB)) NETLIST_TO=$(abspath $(EQUIV_WORK))/layout/layout.v \
	PHYSICAL_CELLS="$(EQUIV_PHYSICAL_CELLS)" \
	$(LAYPNR) -exit tools/equiv/layout_netlist.tcl > $(EQUIV_WORK)/layout/netlist.log 2>&1 \
	  || (tail -5 $(EQUIV_WORK)/layout/netlist.log; exit 1)
	python3 tools/equiv/drop_ports.py $(TOP) $(EQUIV_WORK)/layout/layout.v \
	  $(EQUIV_WORK)/gate_copies/out/net.v $(EQUIV_SCAN_OUTPUTS)
	python3 tools/equiv/fold_gate_copies.py "$(EQUIV_CLOCK_GATES)" $(EQUIV_WORK)/gate_copies/out/net.v \
	  $(EQUIV_WORK)/layout/out/net.v > $(EQUIV_WORK)/layout/fold.log
	tail -1 $(EQUIV_WORK)/layout/fold.log
	cp $(EQUIV_WORK)/layout/out/net.v $(EQUIV_WORK)/gate_copies/out/folded.v
	$(call equiv_run,layout)
	$(call equiv_run,gate_copies)

# Release 3.1 against release 3.0, whose RTL and file list are taken from
# the commit, so that the job rebuilds from history alone. The golden is
# read in its own folder, because the file list names paths below rtl/.
# The job fails on the SRAM clock gates, so equiv-check leaves it out.
EQUIV_RELEASE_COMMIT ?= c87e406
EQUIV_RELEASE_SOURCE  = $(abspath $(EQUIV_WORK))/release/source

.PHONY: equiv-release
equiv-release: $(EQUIV_NETLIST) $(SRAM_LIB)
	$(call equiv_folder,release,release.yaml)
	mkdir -p $(EQUIV_RELEASE_SOURCE)
	git -C $(CURDIR) archive -o $(EQUIV_RELEASE_SOURCE).tar $(EQUIV_RELEASE_COMMIT) rtl design.json
	tar -x -f $(EQUIV_RELEASE_SOURCE).tar -C $(EQUIV_RELEASE_SOURCE)
	cp -r $(SYNTH_DIR)/stages $(EQUIV_WORK)/release/out/stages
	cd $(EQUIV_RELEASE_SOURCE) && $(GATESYN) ref --top $(TOP) $(addprefix --lib ,$(abspath $(EQUIV_LIBS))) \
	  -o $(abspath $(EQUIV_WORK))/release/out/ref.v --findings $(abspath $(EQUIV_WORK))/release/out/findings.txt \
	  $$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') \
	  > $(abspath $(EQUIV_WORK))/release/ref.log 2>&1 || (tail -5 $(abspath $(EQUIV_WORK))/release/ref.log; exit 1)
	cp $(EQUIV_NETLIST) $(EQUIV_WORK)/release/out/net.v
	$(call equiv_run,release)


# ---------------------------------------------------------------------------
# Functional ECO synthesis
# ---------------------------------------------------------------------------
# The patched RTL of the ECO, synthesized by the same script, libraries and
# constraints as the released netlist
ECO_SYNTH_DIR     ?= $(ECO_DIR)/synth
ECO_SYNTH_NETLIST  = $(ECO_SYNTH_DIR)/$(TOP).v
ECO_RTL_FILES      = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

$(ECO_SYNTH_DIR)/inputs.sha256: $(ECO_SRC)/patched tools/synth.tcl $(LAYOUT_SDC) $(SRAM_LIB) $(SRAM_LEF) FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_RTL_FILES) tools/synth.tcl $(LAYOUT_SDC) $(SRAM_LIB) $(SRAM_LEF) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_DIR)/inputs.sha256
	rm -rf $(ECO_SYNTH_DIR)/stages
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(ECO_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SLOW_LIB) $(SRAM_LIB)" SYNTH_LEFS="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(CLOCK_GATE) \
	SYNTH_UNITS="$(UNITS)" SYNTH_FILES="$(ECO_RTL_FILES)" SYNTH_SDC=$(LAYOUT_SDC) \
	$(GATESYN) tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|ERROR" $(ECO_SYNTH_DIR)/synth.log || true

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_NETLIST)

# The ECO layout against the patched RTL, by the layout jobs above: the
# RTL, its synthesis stages and the database are the ECO's
ECO_EQUIV_WORK ?= $(ECO_DIR)/equiv
ECO_EQUIV_DB   ?= $(lastword $(wildcard $(addprefix $(ECO_DIR)/flow/,e1_netlist.odb e2_place.odb e3_repair.odb 6_eco.odb)))

.PHONY: eco-equiv
eco-equiv: $(ECO_SYNTH_NETLIST)
	@[ -n "$(ECO_EQUIV_DB)" ] || (echo "equivalence ECO: no database in $(ECO_DIR)/flow"; exit 1)
	@$(MAKE) --no-print-directory -o $(ECO_SYNTH_NETLIST) equiv-layout EQUIV_WORK=$(ECO_EQUIV_WORK) \
	  EQUIV_LAYOUT_DB=$(ECO_EQUIV_DB) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_DIR=$(ECO_SYNTH_DIR) \
	  SYNTH_NETLIST=$(ECO_SYNTH_NETLIST)

# ---------------------------------------------------------------------------
# Metal-only ECO synthesis
# ---------------------------------------------------------------------------
# Release 2.2's patched RTL, synthesized as release 2.1's. The stage compares
# this netlist with release 2.1's to find the changed endpoints, and sign-off
# proves the metal layout against it.
METAL_SYNTH_DIR     ?= $(METAL_DIR)/synth
METAL_SYNTH_NETLIST  = $(METAL_SYNTH_DIR)/$(TOP).v
METAL_SYNTH_FILES    = $(addprefix $(METAL_SRC)/,$(RTL_FILES))

$(METAL_SYNTH_DIR)/inputs.sha256: $(METAL_SRC)/patched tools/synth.tcl $(LAYOUT_SDC) $(SRAM_LIB) $(SRAM_LEF) FORCE
	@mkdir -p $(@D)
	@sha256sum $(METAL_SYNTH_FILES) tools/synth.tcl $(LAYOUT_SDC) $(SRAM_LIB) $(SRAM_LEF) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_SYNTH_NETLIST): $(METAL_SYNTH_DIR)/inputs.sha256
	rm -rf $(METAL_SYNTH_DIR)/stages
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(METAL_SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_LIBS="$(SLOW_LIB) $(SRAM_LIB)" SYNTH_LEFS="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_CLOCK_GATE=$(CLOCK_GATE) \
	SYNTH_UNITS="$(UNITS)" SYNTH_FILES="$(METAL_SYNTH_FILES)" SYNTH_SDC=$(LAYOUT_SDC) \
	$(GATESYN) tools/synth.tcl > $(METAL_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(METAL_SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|ERROR" $(METAL_SYNTH_DIR)/synth.log || true

.PHONY: metal-synth
metal-synth: $(METAL_SYNTH_NETLIST)

# The metal layout against release 2.2's RTL, by the layout jobs above
METAL_EQUIV_WORK ?= $(METAL_DIR)/equiv
METAL_EQUIV_DB   ?= $(METAL_DIR)/flow/6_metal.odb

.PHONY: metal-equiv
metal-equiv: $(METAL_SYNTH_NETLIST)
	@[ -f "$(METAL_EQUIV_DB)" ] || (echo "equivalence metal: $(METAL_EQUIV_DB) does not exist"; exit 1)
	@$(MAKE) --no-print-directory -o $(METAL_SYNTH_NETLIST) equiv-layout EQUIV_WORK=$(METAL_EQUIV_WORK) \
	  EQUIV_LAYOUT_DB=$(METAL_EQUIV_DB) RTL_FILES="$(METAL_SYNTH_FILES)" SYNTH_DIR=$(METAL_SYNTH_DIR) \
	  SYNTH_NETLIST=$(METAL_SYNTH_NETLIST)
