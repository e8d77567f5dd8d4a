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
UNITS     ?= ldpc_port config_regs deinterleaver bank_slice rs_erasure \
             rs_scheduler rs_lane parser unit_fifo transport_port
FUNC_SDC  := constraints/func.sdc
FUNC_120_SDC := constraints/func_120.sdc

# The layout is closed at 120 MHz, and the 108 MHz grade is signed off on it
LAYOUT_SDC := $(FUNC_120_SDC)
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
# Layouts
# ---------------------------------------------------------------------------
# One netlist, two layouts: the product's full outline and the compact
# derivative. LAYOUT names the one that a target builds or checks, and
# each has its own build folders, views and sign-off configurations.
LAYOUT ?= product
ifeq ($(wildcard flow/layouts/$(LAYOUT).mk),)
$(error no layout $(LAYOUT) in flow/layouts)
endif
export FLOW_LAYOUT := $(LAYOUT)
export LAYOUT_TCL  := $(abspath flow/layouts/$(LAYOUT).tcl)

ifeq ($(LAYOUT),product)
LAYOUT_SUFFIX :=
LAYOUT_CONFIG := $(TOP)
else
LAYOUT_SUFFIX := _$(LAYOUT)
LAYOUT_CONFIG := $(TOP)_$(LAYOUT)
endif

# ---------------------------------------------------------------------------
# Build folders
# ---------------------------------------------------------------------------
# Synthesis and the spare clusters' netlist are the product's, and the
# compact layout takes them as they are
FLOW_WORK     ?= build/flow$(LAYOUT_SUFFIX)
SYNTH_DIR      = build/flow/synth
SYNTH_NETLIST  = $(SYNTH_DIR)/$(TOP).v
RESULTS        = $(FLOW_WORK)/results/sky130hd/$(TOP)/base
REPORTS        = $(FLOW_WORK)/reports/sky130hd/$(TOP)/base
PLACED_DEF     = $(FLOW_WORK)/3_place.def
CHECK_DIR     ?= build/checks$(LAYOUT_SUFFIX)
VIEWS_WORK    ?= build/views$(LAYOUT_SUFFIX)
EQUIV_WORK    ?= build/equiv$(LAYOUT_SUFFIX)

include scripts/spares.mk

.PHONY: all synth floorplan place cts global-route route gds picture early check-floorplan layout-figures equivalence pins-check release-layout route-check signoff signoff-compact ci FORCE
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
$(SYNTH_DIR)/inputs.sha256: $(RTL_FILES) tools/synth.tcl $(LAYOUT_SDC) $(SRAM_LIB) $(SRAM_LEF) FORCE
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
FLOORPLAN_INPUTS = $(SPARE_NETLIST) $(LAYOUT_SDC) flow/repair.sdc $(SRAM_LIB) $(SRAM_LEF) flow/config.mk views/release_2.2/weathervane_dmx.lef \
                   flow/layouts/$(LAYOUT).mk flow/layouts/$(LAYOUT).tcl flow/pins.tcl flow/scan_swap.tcl flow/macros.tcl flow/floorplan.tcl \
                   flow/tapcell.tcl flow/pdn.tcl flow/wire_rc.tcl

$(FLOW_WORK)/floorplan.sha256: $(FLOORPLAN_INPUTS) FORCE
	$(content_stamp)
$(FLOW_WORK)/place.sha256: flow/scan_stitch.tcl flow/release_fences.tcl flow/padding.tcl FORCE
	$(content_stamp)
$(FLOW_WORK)/cts.sha256: flow/layouts/$(LAYOUT).tcl flow/pre_cts.tcl flow/clock_trunk.tcl flow/clock_balance.tcl flow/clock_trees.tcl flow/post_cts.tcl flow/sram_outputs.tcl tools/clock_estimate.tcl FORCE
	$(content_stamp)
$(FLOW_WORK)/route.sha256: flow/global_route.tcl flow/post_global_route.tcl flow/clock_trim.tcl flow/clock_trees.tcl scripts/views/extract.tcl FORCE
	$(content_stamp)

$(RESULTS)/1_2_yosys.v: $(FLOW_WORK)/floorplan.sha256
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects
	mkdir -p $(RESULTS)
	cp $(SPARE_NETLIST) $@
	cp flow/repair.sdc $(RESULTS)/1_2_yosys.sdc

$(FLOW_WORK)/place.cleared: $(FLOW_WORK)/place.sha256
	rm -f $(RESULTS)/3_* $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	touch $@
$(FLOW_WORK)/cts.cleared: $(FLOW_WORK)/cts.sha256
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	touch $@
$(FLOW_WORK)/route.cleared: $(FLOW_WORK)/route.sha256
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	touch $@

FINAL_DEF = $(FLOW_WORK)/6_final.def
FINAL_GDS = $(FLOW_WORK)/$(TOP).gds

floorplan: layout-floorplan
place: layout-place $(PLACED_DEF)
cts: layout-cts
global-route: layout-global-route
route: layout-route
gds: layout-gds $(FINAL_DEF) $(FINAL_GDS)

$(PLACED_DEF): $(RESULTS)/3_place.odb
$(FINAL_DEF): $(RESULTS)/6_final.odb

# The flow streams pins on the pin datatype only: copy them to metal
$(FINAL_GDS): $(RESULTS)/6_final.gds flow/gds_pins.py
	klayout -b -r flow/gds_pins.py -rd source=$(abspath $<) -rd target=$(abspath $@) > $@.log 2>&1 || (tail $@.log; exit 1)
	cat $@.log

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------
# The README's copy is reduced to 64 colours
picture: gds runs/layout$(LAYOUT_SUFFIX).png

$(FLOW_WORK)/layout.png: $(FINAL_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS=$(SRAM_LEF) \
	PICTURE_DEF=$(abspath $<) PICTURE=$(abspath $@) openroad -gui -exit flow/picture.tcl > $@.log 2>&1 || (tail $@.log; exit 1)

runs/layout$(LAYOUT_SUFFIX).png: $(FLOW_WORK)/layout.png
	convert $< -colors 64 PNG8:$@

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# Sign-off configurations, one for each grade, on one layout
GRADE_CONFIGS := $(LAYOUT_CONFIG) $(LAYOUT_CONFIG)_120

early: place
	@status=0; for config in $(GRADE_CONFIGS); do \
	  signoff run signoff/$$config.toml --early $(PLACED_DEF) --out build/signoff/early_$$config || status=1; \
	done; exit $$status

check-floorplan: place
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEF=$(SRAM_LEF) CHECKED_DEF=$(PLACED_DEF) \
	FLOW_CONFIG=flow/config.mk SPARE_CELLS='$(SPARE_CELLS)' \
	$(TIMING_SHELL) -exit scripts/check_floorplan.tcl

equivalence: equiv-check

# Register density by region, trunk length and the farthest register, at
# the stage that FIGURES_STAGE names
FIGURES_STAGE ?= 5_1_grt

layout-figures:
	@FIGURES_ODB=$(RESULTS)/$(FIGURES_STAGE).odb $(TIMING_SHELL) -exit -no_init -threads 1 scripts/layout_figures.tcl \
	  > $(FLOW_WORK)/figures_$(FIGURES_STAGE).log 2>&1 || { tail -5 $(FLOW_WORK)/figures_$(FIGURES_STAGE).log; exit 1; }
	@grep -v '^\[\|^read \|generated-by' $(FLOW_WORK)/figures_$(FIGURES_STAGE).log

# Release 3.1 keeps release 3.0's pins: the written pin order and the
# abstract's pin shapes of the built views must equal those kept for it.
# Another layout keeps every pin's edge, order, layer and shape, but its
# pins move along their edges with the outline.
PINS_RELEASED ?= views/release_3.0

pins-check:
	python3 scripts/views/compare_pins.py $(if $(filter-out product,$(LAYOUT)),--along-edges) \
	  --pin-order $(PINS_RELEASED)/pin_order.rst $(VIEWS_WORK)/pin_order.rst \
	  --lef $(PINS_RELEASED)/$(TOP).lef $(VIEWS_WORK)/$(TOP).lef

# The product's layout must rebuild as release 3.1 was built, while the
# flow serves a second layout
RELEASE_DEF_SHA256 := e66f29b27d7d7e11e31975ede333f7ea2d53f25953c9f81fcedfd6ed8ceab3c0

release-layout: gds
	@test "$(LAYOUT)" = product || { echo "RELEASE LAYOUT ERROR: release 3.1 is the product's layout"; exit 1; }
	@sum=$$(sha256sum $(FINAL_DEF) | cut -d' ' -f1); \
	if [ "$$sum" = "$(RELEASE_DEF_SHA256)" ]; then echo "RELEASE LAYOUT PASS: $(FINAL_DEF) is release 3.1's ($$sum)"; \
	else echo "RELEASE LAYOUT FAIL: $(FINAL_DEF) has sha256 $$sum, release 3.1's is $(RELEASE_DEF_SHA256)"; exit 1; fi

# The routed layout against the router's rules and slack at both corners,
# with the pending list. The two grades read the same files and write to
# folders of their own, so they run side by side.
route-check: gds
	@mkdir -p build/signoff
	@for config in $(GRADE_CONFIGS); do \
	  ( signoff run signoff/$$config.toml --only routing,slack --out build/signoff/ci_route_$$config \
	      > build/signoff/ci_route_$$config.log 2>&1; echo $$? > build/signoff/ci_route_$$config.status ) & \
	done; wait; status=0; \
	for config in $(GRADE_CONFIGS); do \
	  cat build/signoff/ci_route_$$config.log; \
	  [ "$$(cat build/signoff/ci_route_$$config.status)" = 0 ] || status=1; \
	done; exit $$status

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# Views of the final layout for the project's own measurement scripts
FINAL_ODB     = $(RESULTS)/6_final.odb
FINAL_NETLIST = $(RESULTS)/6_final.v
FINAL_SPEF    = $(RESULTS)/6_final.spef
FINAL_SDC     = $(RESULTS)/6_final.sdc
SIGNOFF_OUT  ?= build/signoff_full$(LAYOUT_SUFFIX)
SIGNOFF_OUT_120 ?= build/signoff_full$(LAYOUT_SUFFIX)_120

# Each of the project's own checks adds its target here. A check fails on
# a miss that the pending list does not hold.
SIGNOFF_CHECKS ?=

# The release run judges the layout, its feed points and the hand-off views
# as built here. SIGNOFF_FLAGS may add --record; each configuration has its
# own rows in runs/signoff.csv, under its file's name.
SIGNOFF_FLAGS ?=

# One release run of configuration $(1) into folder $(2). The checksum of
# the DEF that it reads, $(3), is kept beside the parasitics that it
# extracts, so that a later step can tell which layout they belong to.
define release_run
def_sum=$$(sha256sum $(3)); \
signoff run signoff/$(1).toml --release $(SIGNOFF_FLAGS) --out $(2) || status=1; \
if [ -d $(2)/parasitics ]; then echo "$$def_sum" > $(2)/parasitics/def.sha256; fi
endef

# A layout's release: the flow's layout, its feed points and views, the release
# runs of both grades, and then the project's own checks. Each step waits
# for the one before it, also under -j.
.NOTPARALLEL: signoff signoff-compact

signoff: place gds power-sources views
	@status=0; \
	$(call release_run,$(LAYOUT_CONFIG),$(SIGNOFF_OUT),$(FINAL_DEF)); \
	$(call release_run,$(LAYOUT_CONFIG)_120,$(SIGNOFF_OUT_120),$(FINAL_DEF)); \
	for target in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# The compact derivative's release: its layout, feed points and views, the
# release runs of its two configurations and the project's checks on it
signoff-compact:
	@$(MAKE) --no-print-directory signoff LAYOUT=compact

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------
# Setup and hold repair on the routed database at both corners, with the
# sign-off run's parasitics where they were extracted from this database
ECO_WORK         ?= $(FLOW_WORK)/eco
ECO_INPUT        ?= $(RESULTS)/6_final.odb
ECO_SPEF_DIR     ?= $(SIGNOFF_OUT)/parasitics
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN  ?= 0
ECO_THREADS      ?= 4
ECO_RULES_DIR    := $(PDK_ROOT)/sky130A/libs.tech/openlane
ECO_FILL_CELLS   := sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8
ECO_DONT_USE     := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*

.PHONY: eco
eco: $(ECO_INPUT) $(SRAM_LIB) flow/eco.tcl
	@mkdir -p $(ECO_WORK)
	ECO_INPUT=$(abspath $(ECO_INPUT)) ECO_WORK=$(abspath $(ECO_WORK)) ECO_LOG=$(abspath $(ECO_WORK))/eco.log \
	ECO_ODB=$(abspath $(ECO_WORK))/6_eco.odb ECO_DEF=$(abspath $(ECO_WORK))/6_eco.def \
	ECO_CORNERS="ss_100C_1v60 ff_n40C_1v95" \
	ECO_LIBS_ss_100C_1v60="$(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB)" \
	ECO_LIBS_ff_n40C_1v95="$(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB)" \
	ECO_RC_RULES_ss_100C_1v60=$(ECO_RULES_DIR)/rules.openrcx.sky130A.max.calibre \
	ECO_RC_RULES_ff_n40C_1v95=$(ECO_RULES_DIR)/rules.openrcx.sky130A.min.calibre \
	ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR)) ECO_SDC=$(LAYOUT_SDC) \
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_FILL_CELLS="$(ECO_FILL_CELLS)" ECO_FILL_PATTERN="sky130_fd_sc_hd__fill_*" ECO_DONT_USE="$(ECO_DONT_USE)" \
	ECO_LEFS="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)" FLOW_DIR=$(abspath flow) PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd \
	$(ROUTER) -threads $(ECO_THREADS) -exit flow/eco.tcl > $(ECO_WORK)/eco.run.log 2>&1 \
	  || { tail -20 $(ECO_WORK)/eco.run.log; exit 1; }
	@cat $(ECO_WORK)/eco.log

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
# Each include may add its own checks to CI_TARGETS or CI_LAYOUT_TARGETS
# before the rule below.
include tests/tests.mk
CI_LAYOUT_TARGETS  += route-check release-layout early check-floorplan equivalence spare-report

# The compact layout goes through global routing alone in CI, with its
# early run on the placed layout. Through detailed routing CI took 36
# minutes from empty, but its two routing and slack checks beside the
# product's two ran the machine out of memory and killed one of the
# product's. Its detailed routing and checks stand in make signoff-compact.
CI_COMPACT_TARGETS += global-route early check-floorplan equiv-layout
SIGNOFF_CHECKS    += check-floorplan pins-check spare-report

include eco/eco.mk
include eco/metal.mk
include tools/flow.mk
-include scripts/checks.mk
include scripts/power.mk
include scripts/views.mk
include scripts/masks.mk
include tb/bench.mk
-include tools/sim.mk
include scripts/power_shares.mk
include tests/lanes.mk
-include model/murphi/model.mk

# The function checks and the two layouts' checks share no file, so the
# three lists run side by side, each at its own pinned thread count, and
# each list runs every target even after a failure. The layout lists start
# with the flow itself, which the later targets read. Both layouts take
# the product's netlist, so the compact list waits until it stands.
CI_LOG_DIR     ?= build/ci
CI_LAYOUT_ENV  ?= LAYOUT_CORES=8 SYNTH_THREADS=8 EQUIV_THREADS=4
CI_COMPACT_ENV ?= LAYOUT=compact LAYOUT_CORES=4 EQUIV_THREADS=2
CI_LISTS       := function layout compact
CI_function     = $(CI_TARGETS)
CI_layout       = $(CI_LAYOUT_TARGETS)
CI_compact      = $(CI_COMPACT_TARGETS)

define ci_list
passed=0; failed=0; failures=""; \
for target in $(2); do \
  start=$$(date +%s); \
  if $(MAKE) --no-print-directory $(3) $$target > $(CI_LOG_DIR)/$(1)_$$target.log 2>&1; then \
    passed=$$((passed + 1)); verdict=passed; \
  else failed=$$((failed + 1)); failures="$$failures $(1)_$$target"; verdict=FAILED; fi; \
  echo "$(1): $$target $$verdict in $$(( $$(date +%s) - start )) s"; \
done; \
echo "$$passed $$failed$$failures" > $(CI_LOG_DIR)/$(1).result
endef

ci:
	@rm -rf $(CI_LOG_DIR); mkdir -p $(CI_LOG_DIR)
	@( $(call ci_list,function,$(CI_function),) ) & \
	( $(MAKE) --no-print-directory $(CI_LAYOUT_ENV) $(SPARE_NETLIST) > $(CI_LOG_DIR)/netlist.log 2>&1; \
	  touch $(CI_LOG_DIR)/netlist.done; \
	  $(call ci_list,layout,$(CI_layout),$(CI_LAYOUT_ENV)) ) & \
	( while [ ! -f $(CI_LOG_DIR)/netlist.done ]; do sleep 5; done; \
	  $(call ci_list,compact,$(CI_compact),$(CI_COMPACT_ENV)) ) & \
	wait
	@passed=0; failed=0; failures=""; \
	for list in $(CI_LISTS); do \
	  read count_passed count_failed names < $(CI_LOG_DIR)/$$list.result; \
	  passed=$$((passed + count_passed)); failed=$$((failed + count_failed)); failures="$$failures $$names"; \
	done; \
	for target in $$failures; do echo "=== $$target"; tail -40 $(CI_LOG_DIR)/$$target.log; done; \
	if [ -n "$$(echo $$failures)" ]; then echo "failed:$$failures"; fi; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
