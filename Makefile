# ===========================================================================
# Makefile : weathervane_dmx build targets
# ===========================================================================

TOP       := weathervane_dmx
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT  ?= /opt/pdk
export PDK_ROOT

# ---------------------------------------------------------------------------
# Sources and views
# ---------------------------------------------------------------------------
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
UNITS     ?= clock_divider ldpc_port config_regs deinterleaver bank_slice rs_erasure \
             rs_scheduler rs_lane parser unit_fifo transport_port
FUNC_SDC  := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

KIT_DIR    := $(PDK_ROOT)/sky130A/libs.ref
TECH_LEF   := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
SC_LEF     := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
SLOW_LIB   := $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
CLOCK_GATE := sky130_fd_sc_hd__sdlclkp_2
SRAM       := sky130_sram_2kbyte_1rw1r_32x512_8
VIEWS_DIR  := build/flow/views
SRAM_LIB   := $(VIEWS_DIR)/$(SRAM).lib
SRAM_LEF   := $(VIEWS_DIR)/$(SRAM).lef

# ---------------------------------------------------------------------------
# Build folders
# ---------------------------------------------------------------------------
FLOW_WORK     ?= build/flow
SYNTH_DIR      = $(FLOW_WORK)/synth
SYNTH_NETLIST  = $(SYNTH_DIR)/$(TOP).v
RESULTS        = $(FLOW_WORK)/results/sky130hd/$(TOP)/base
REPORTS        = $(FLOW_WORK)/reports/sky130hd/$(TOP)/base
PLACED_DEF     = $(FLOW_WORK)/3_place.def

.PHONY: all synth floorplan place cts route gds picture early check-floorplan equivalence ci FORCE
all: place

# A stamp is rewritten only when the content of its inputs changes, so a
# stage is redone on a real change and not on a touched file.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# ---------------------------------------------------------------------------
# SRAM views for the flow
# ---------------------------------------------------------------------------
# The Liberty copy drops the 0.04 ns slew limit on address and mask pins,
# which no cell meets; the constraints' own limit holds there instead. The
# LEF copy gives every input pin an antenna gate area so that antenna
# repair protects the SRAM pins.
$(SRAM_LIB): $(KIT_DIR)/sky130_sram_macros/lib/$(SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(SRAM_LEF): $(KIT_DIR)/sky130_sram_macros/lef/$(SRAM).lef
	@mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
$(SYNTH_DIR)/inputs.sha256: $(RTL_FILES) tools/synth.tcl $(FUNC_SDC) $(SRAM_LIB) $(SRAM_LEF) FORCE
	$(content_stamp)

synth: $(SYNTH_NETLIST) $(SYNTH_DIR)/unit_cells.txt

# Cells by unit: a cell belongs to the first u_ instance on its path
$(SYNTH_DIR)/unit_cells.txt: $(SYNTH_NETLIST)
	awk '/^  sky130_/ { name = $$2; sub(/^\\/, "", name); unit = "top"; \
	       parts = split(name, part, "."); \
	       for (i = 1; i < parts; i++) if (part[i] ~ /^u_/) { unit = part[i]; break } \
	       count[unit]++; total++ } \
	     END { for (unit in count) printf "%-20s %8d\n", unit, count[unit]; printf "%-20s %8d\n", "total", total }' \
	  $< | sort > $@
	cat $@

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
FLOORPLAN_INPUTS = $(SYNTH_NETLIST) $(FUNC_SDC) $(SRAM_LIB) $(SRAM_LEF) flow/config.mk \
                   flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/floorplan.tcl \
                   flow/tapcell.tcl flow/pdn.tcl flow/wire_rc.tcl

$(FLOW_WORK)/floorplan.sha256: $(FLOORPLAN_INPUTS) FORCE
	$(content_stamp)
$(FLOW_WORK)/place.sha256: flow/scan_stitch.tcl flow/release_fences.tcl flow/padding.tcl FORCE
	$(content_stamp)
$(FLOW_WORK)/cts.sha256: flow/post_cts.tcl FORCE
	$(content_stamp)
$(FLOW_WORK)/route.sha256: flow/global_route.tcl FORCE
	$(content_stamp)

$(RESULTS)/1_2_yosys.v: $(FLOW_WORK)/floorplan.sha256
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $@
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc

$(FLOW_WORK)/place.cleared: $(FLOW_WORK)/place.sha256
	rm -f $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	touch $@
$(FLOW_WORK)/cts.cleared: $(FLOW_WORK)/cts.sha256
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	touch $@
$(FLOW_WORK)/route.cleared: $(FLOW_WORK)/route.sha256
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	touch $@

floorplan: layout-floorplan
place: layout-place $(PLACED_DEF)
cts: layout-cts
route: layout-route
gds: layout-gds

$(PLACED_DEF): $(RESULTS)/3_place.odb

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------
picture: place $(FLOW_WORK)/place.png

$(FLOW_WORK)/place.png: $(PLACED_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS=$(SRAM_LEF) \
	PICTURE_DEF=$(abspath $<) PICTURE=$(abspath $@) openroad -gui -exit flow/picture.tcl > $@.log 2>&1 || (tail $@.log; exit 1)

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
early: place
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF)

check-floorplan: place
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEF=$(SRAM_LEF) CHECKED_DEF=$(PLACED_DEF) \
	CHAINS_FILE=$(REPORTS)/scan_chains.tsv FLOW_CONFIG=flow/config.mk \
	openroad -exit scripts/check_floorplan.tcl

equivalence: equiv-check

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# Each include may add its own checks to CI_TARGETS before the rule below.
CI_TARGETS += place early check-floorplan

include tools/flow.mk
include tb/bench.mk
-include tools/sim.mk
-include model/murphi/model.mk

ci: $(CI_TARGETS)
