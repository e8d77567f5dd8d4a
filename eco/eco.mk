# ===========================================================================
# eco.mk : functional ECO stage on the released layout
# ===========================================================================

# The released sources stay as they are, so that make still rebuilds the
# released layout. A change asked for as an ECO is kept as patches in eco/,
# listed in ECO_PATCHES and applied here to a copy. With no patch listed the
# copy equals the head.
ECO_DIR       ?= build/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_PATCHES   ?=
ECO_BASE_DIRS := rtl model doc tests/cases
ECO_BASE      := $(shell find $(ECO_BASE_DIRS) -type f -not -path '*__pycache__*' -not -name '*.pyc' | sort)

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------
$(ECO_DIR)/sources.sha256: $(ECO_PATCHES) $(ECO_BASE) FORCE
	$(content_stamp)

$(ECO_SRC)/patched: $(ECO_DIR)/sources.sha256
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl model doc $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --quiet --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patched

# ---------------------------------------------------------------------------
# ECO stage: netlist
# ---------------------------------------------------------------------------
# The start is the released routed layout as make rebuilds it, recognised
# by the checksum of its final DEF. A change sets ECO_START_SHA to the
# release record's checksum; with none set, the stage refuses to start.
ECO_FLOW      := $(ECO_DIR)/flow
ECO_START_DEF := $(FINAL_DEF)
ECO_START_ODB := $(RESULTS)/6_final.odb
ECO_START_SHA ?=
ECO_NETLIST   := $(ECO_DIR)/synth/$(TOP).v
ECO_EDITS     := $(ECO_FLOW)/e1_edits.tcl
ECO_CHANGED   := $(ECO_FLOW)/e1_changed.txt

$(ECO_FLOW)/start.checked: $(ECO_START_DEF)
	@mkdir -p $(@D)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if [ -z "$(ECO_START_SHA)" ]; then echo "ECO: ECO_START_SHA names no released layout"; rm -f $@.new; exit 1; fi
	@if [ "$$(cat $@.new)" != "$(ECO_START_SHA)" ]; then \
	  echo "ECO: $< is not the released layout (sha256 $$(cat $@.new))"; rm -f $@.new; exit 1; fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@echo "ECO: start layout $< has the released sha256 $(ECO_START_SHA)"

$(ECO_FLOW)/e1.sha256: $(ECO_FLOW)/start.checked $(SYNTH_NETLIST) $(ECO_NETLIST) $(SRAM_LIB) \
                       flow/eco_diff.py flow/eco_netlist.tcl FORCE
	$(content_stamp)

$(ECO_FLOW)/e1_netlist.odb: $(ECO_FLOW)/e1.sha256
	python3 flow/eco_diff.py --base $(SYNTH_NETLIST) --new $(ECO_NETLIST) --start-def $(ECO_START_DEF) \
	  --lib $(SLOW_LIB) --lib $(SRAM_LIB) --tcl $(ECO_EDITS) --report $(ECO_FLOW)/e1_diff.rpt
	ECO_INPUT=$(abspath $(ECO_START_ODB)) ECO_EDITS=$(abspath $(ECO_EDITS)) ECO_CHANGED=$(abspath $(ECO_CHANGED)) \
	ECO_OUTPUT=$(abspath $@) $(ROUTER) -exit flow/eco_netlist.tcl > $(ECO_FLOW)/e1.log 2>&1 \
	  || { tail -5 $(ECO_FLOW)/e1.log; exit 1; }
	grep FLW $(ECO_FLOW)/e1.log

.PHONY: eco-netlist
eco-netlist: $(ECO_FLOW)/e1_netlist.odb

# ---------------------------------------------------------------------------
# ECO stage: placement, repair, routing and GDS
# ---------------------------------------------------------------------------
# Each sub-stage reads the database and change list of the one before and
# runs again only when the content of its inputs or settings changes.
ECO_LAYOUT_WORK    ?= $(ECO_FLOW)
ECO_PLACE_INPUT    ?= $(ECO_FLOW)/e1_netlist.odb
ECO_PLACE_CHANGED  ?= $(ECO_CHANGED)
ECO_STITCH_TCL     ?= flow/eco_stitch.tcl
ECO_SPARES_TCL     ?= flow/eco_spares.tcl
ECO_CHAINS_START   ?= $(REPORTS)/scan_chains.tsv
ECO_START_SPEF_DIR ?= build/views
ECO_LAYOUT_THREADS ?= 8

# Settings by sub-stage. The repair keeps margins on estimated wires, in
# percent of the slew and load limits and in ns of setup and hold slack.
ECO_PLACE_MAX_PINS   ?= 16
ECO_REPAIR_CORNERS   := ss_100C_1v60 ff_n40C_1v95
ECO_REPAIR_MODES     := func shift
ECO_SDC_func         := $(FUNC_120_SDC)
ECO_SDC_shift        := $(SHIFT_SDC)
ECO_CORNER_LIBS       = $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib $(SRAM_LIB)
ECO_REPAIR_DONT_USE  := sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8 sky130_fd_sc_hd__lpflow_*
ECO_SLEW_MARGIN      ?= 30
ECO_CAP_MARGIN       ?= 30
ECO_REPAIR_SETUP     ?= 0.1
ECO_REPAIR_HOLD      ?= 0.05
ECO_ISOLATE_DISTANCE ?= 100
ECO_ISOLATE_BUFFER   := sky130_fd_sc_hd__buf_2
ECO_ROUTE_LAYERS     := met1 met5
ECO_ROUTE_DIODE      := sky130_fd_sc_hd__diode_2
ECO_ROUTE_FILL       := sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

# The base flow's GDS merge: the kit's cells and flow/config.mk's SRAM
ECO_PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
ECO_GDS_FILES    := $(wildcard $(ECO_PLATFORM_DIR)/gds/*.gds) \
                    $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

ECO_W      = $(ECO_LAYOUT_WORK)
ECO_SPEFS  = $(foreach corner,$(ECO_REPAIR_CORNERS),$(ECO_START_SPEF_DIR)/$(TOP)_$(corner).spef)

# Settings file of sub-stage $(1) with lines $(2), rewritten only on change
define eco_settings
	@mkdir -p $(ECO_W)
	@printf '%s\n' $(2) > $(ECO_W)/$(1).settings.new
	@if cmp -s $(ECO_W)/$(1).settings.new $(ECO_W)/$(1).settings; then rm $(ECO_W)/$(1).settings.new; \
	else mv $(ECO_W)/$(1).settings.new $(ECO_W)/$(1).settings; fi
endef

# Sub-stage $(1): script $(2) from $(3) to $(4), with environment $(5)
define eco_substage
	@rm -f $(4)
	@echo "ECO $(1): $(2)"
	@start=$$(date +%s); \
	ECO_INPUT=$(abspath $(3)) ECO_OUTPUT=$(abspath $(4)) ECO_WORK=$(abspath $(ECO_W)) \
	ECO_LOG=$(abspath $(ECO_W))/$(1).log FLOW_DIR=$(abspath flow) PLATFORM_DIR=$(ECO_PLATFORM_DIR) $(5) \
	$(ROUTER) -threads $(ECO_LAYOUT_THREADS) -exit $(2) > $(ECO_W)/$(1).run.log 2>&1 \
	  || { tail -20 $(ECO_W)/$(1).run.log; exit 1; }; \
	echo "ECO $(1): $$(( $$(date +%s) - start )) s"
	@grep -E "error|warning" $(ECO_W)/$(1).log || true
endef

# ---------------------------------------------------------------------------
# e2 placement
# ---------------------------------------------------------------------------
$(ECO_W)/e2.settings: FORCE
	$(call eco_settings,e2,max_pins=$(ECO_PLACE_MAX_PINS) stitch=$(ECO_STITCH_TCL) spares=$(ECO_SPARES_TCL))

$(ECO_W)/e2.sha256: $(ECO_PLACE_INPUT) $(ECO_PLACE_CHANGED) $(ECO_CHAINS_START) $(ECO_W)/e2.settings \
                    flow/eco_place.tcl flow/eco_record.tcl flow/padding.tcl \
                    $(wildcard $(ECO_STITCH_TCL) $(ECO_SPARES_TCL) flow/eco_clock.tcl) FORCE
	$(content_stamp)

$(ECO_W)/e2_place.odb: $(ECO_W)/e2.sha256
	$(call eco_substage,e2_place,flow/eco_place.tcl,$(ECO_PLACE_INPUT),$@,\
	  ECO_CHANGED_IN=$(abspath $(ECO_PLACE_CHANGED)) ECO_CHANGED=$(abspath $(ECO_W))/e2_changed.txt \
	  ECO_STITCH_TCL=$(ECO_STITCH_TCL) ECO_SPARES_TCL=$(ECO_SPARES_TCL) ECO_PLACE_MAX_PINS=$(ECO_PLACE_MAX_PINS) \
	  ECO_EDITS=$(abspath $(ECO_EDITS)) ECO_CHAINS_IN=$(abspath $(ECO_CHAINS_START)) \
	  ECO_CHAINS_OUT=$(abspath $(ECO_W))/scan_chains.tsv)

# ---------------------------------------------------------------------------
# e3 repair
# ---------------------------------------------------------------------------
$(ECO_W)/e3.settings: FORCE
	$(call eco_settings,e3,slew=$(ECO_SLEW_MARGIN) cap=$(ECO_CAP_MARGIN) setup=$(ECO_REPAIR_SETUP) \
	  hold=$(ECO_REPAIR_HOLD) isolate=$(ECO_ISOLATE_DISTANCE) $(ECO_ISOLATE_BUFFER) '$(ECO_REPAIR_DONT_USE)')

$(ECO_W)/e3.sha256: $(ECO_W)/e2_place.odb $(ECO_SPEFS) $(ECO_SDC_func) $(ECO_SDC_shift) $(SRAM_LIB) \
                    $(ECO_W)/e3.settings flow/eco_repair.tcl flow/eco_record.tcl flow/wire_rc.tcl \
                    flow/padding.tcl FORCE
	$(content_stamp)

$(ECO_W)/e3_repair.odb: $(ECO_W)/e3.sha256
	$(call eco_substage,e3_repair,flow/eco_repair.tcl,$(ECO_W)/e2_place.odb,$@,\
	  ECO_CHANGED_IN=$(abspath $(ECO_W))/e2_changed.txt ECO_CHANGED=$(abspath $(ECO_W))/e3_changed.txt \
	  ECO_CORNERS="$(ECO_REPAIR_CORNERS)" ECO_MODES="$(ECO_REPAIR_MODES)" \
	  $(foreach corner,$(ECO_REPAIR_CORNERS),ECO_LIBS_$(corner)="$(call ECO_CORNER_LIBS,$(corner))" \
	    ECO_SPEF_$(corner)=$(abspath $(ECO_START_SPEF_DIR)/$(TOP)_$(corner).spef)) \
	  $(foreach mode,$(ECO_REPAIR_MODES),ECO_SDC_$(mode)=$(abspath $(ECO_SDC_$(mode)))) \
	  ECO_DONT_USE="$(ECO_REPAIR_DONT_USE)" ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) \
	  ECO_SETUP_MARGIN=$(ECO_REPAIR_SETUP) ECO_HOLD_MARGIN=$(ECO_REPAIR_HOLD) \
	  ECO_ISOLATE_DISTANCE=$(ECO_ISOLATE_DISTANCE) ECO_ISOLATE_BUFFER=$(ECO_ISOLATE_BUFFER))

# ---------------------------------------------------------------------------
# e4 routing and fill
# ---------------------------------------------------------------------------
$(ECO_W)/e4.settings: FORCE
	$(call eco_settings,e4,'$(ECO_ROUTE_LAYERS)' $(ECO_ROUTE_DIODE) '$(ECO_ROUTE_FILL)')

$(ECO_W)/e4.sha256: $(ECO_W)/e3_repair.odb $(ECO_W)/e4.settings flow/eco_route.tcl flow/eco_record.tcl \
                    flow/global_route.tcl flow/padding.tcl FORCE
	$(content_stamp)

$(ECO_W)/6_eco.odb: $(ECO_W)/e4.sha256
	$(call eco_substage,e4_route,flow/eco_route.tcl,$(ECO_W)/e3_repair.odb,$@,\
	  ECO_CHANGED_IN=$(abspath $(ECO_W))/e3_changed.txt ECO_CHANGED=$(abspath $(ECO_W))/e4_changed.txt \
	  ECO_CHANGES_LOG=$(abspath $(ECO_W))/eco_changes.log \
	  ECO_BOTTOM_LAYER=$(firstword $(ECO_ROUTE_LAYERS)) ECO_TOP_LAYER=$(lastword $(ECO_ROUTE_LAYERS)) \
	  ECO_DIODE=$(ECO_ROUTE_DIODE) ECO_FILL_CELLS="$(ECO_ROUTE_FILL)")

$(ECO_W)/6_eco.def: $(ECO_W)/6_eco.odb flow/write_def.tcl
	@start=$$(date +%s); \
	DEF_FROM=$(abspath $<) DEF_TO=$(abspath $@) $(ROUTER) -exit flow/write_def.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; rm -f $@; exit 1; }; \
	echo "ECO DEF: $$(( $$(date +%s) - start )) s"

# ---------------------------------------------------------------------------
# e5 GDS
# ---------------------------------------------------------------------------
# The base flow's finish stage, as its log shows: the DEF streamed by
# KLayout with the kit's cell and SRAM GDS, then the pins copied to metal
# as for the released GDS. The technology file names its LEF files from
# the DEF's folder, so the ECO gets its own.
$(ECO_W)/klayout.lyt: $(ECO_PLATFORM_DIR)/sky130hd.lyt $(TECH_LEF) $(SC_LEF) $(SRAM_LEF)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) --reference-dir $(ECO_W)

$(ECO_W)/e5.sha256: $(ECO_W)/6_eco.def $(ECO_W)/klayout.lyt $(ECO_GDS_FILES) $(FLOW_HOME)/util/def2stream.py \
                    flow/gds_pins.py FORCE
	$(content_stamp)

$(ECO_W)/$(TOP).gds: $(ECO_W)/e5.sha256
	@rm -f $@
	@start=$$(date +%s); \
	klayout -zz -rd design_name=$(TOP) -rd in_def=$(abspath $(ECO_W))/6_eco.def \
	  -rd in_files="$(ECO_GDS_FILES)" -rd seal_file= -rd layer_map= \
	  -rd out_file=$(abspath $(ECO_W))/6_eco_merged.gds -rd tech_file=$(abspath $(ECO_W))/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ECO_W)/e5_merge.log 2>&1 || { tail -5 $(ECO_W)/e5_merge.log; exit 1; }; \
	klayout -b -r flow/gds_pins.py -rd source=$(abspath $(ECO_W))/6_eco_merged.gds -rd target=$(abspath $@) \
	  > $@.log 2>&1 || { tail $@.log; exit 1; }; \
	echo "ECO e5_gds: $$(( $$(date +%s) - start )) s"
	@grep -E "ERROR|orphan|matching" $(ECO_W)/e5_merge.log; cat $@.log

.PHONY: eco-layout
eco-layout: $(ECO_W)/6_eco.def $(ECO_W)/$(TOP).gds
	@cat $(ECO_W)/e2_place.log $(ECO_W)/e3_repair.log $(ECO_W)/e4_route.log | grep -E "^(placed|slack|repair|router|wires|nets to|wall)"

# ---------------------------------------------------------------------------
# ECO layout under sign-off
# ---------------------------------------------------------------------------
# The files that the stage leaves, and the target that makes them. Naming
# the released layout's files and an empty ECO_LAYOUT_TARGET runs everything
# below on the released layout.
ECO_LAYOUT_TARGET   ?= eco-layout
ECO_LAYOUT_DEF      ?= $(ECO_DIR)/flow/6_eco.def
ECO_LAYOUT_ODB      ?= $(ECO_DIR)/flow/6_eco.odb
ECO_LAYOUT_GDS      ?= $(ECO_DIR)/flow/$(TOP).gds
ECO_LAYOUT_CHAINS   ?= $(ECO_DIR)/flow/scan_chains.tsv
ECO_LAYOUT_CHANGES  ?= $(ECO_DIR)/flow/eco_changes.log
ECO_SIGNOFF_OUT     ?= build/signoff_eco
ECO_SIGNOFF_OUT_120 ?= build/signoff_eco_120
ECO_SPARE_CELLS     ?= spare_*
# The change's new flops, as patterns, for the frozen table's exceptions
ECO_NEW_REGISTERS   ?=

.PHONY: eco-frozen eco-power-sources

# Exceptions of the frozen table: the spares, the new flops and every cell
# that the stage's change log gives as removed
ECO_FROZEN ?= signoff/$(TOP)_eco.frozen.toml

eco-frozen: $(ECO_LAYOUT_TARGET)
	python3 scripts/eco_frozen.py --log $(ECO_LAYOUT_CHANGES) --out $(ECO_FROZEN) \
	  --spares '$(ECO_SPARE_CELLS)' --registers $(foreach pattern,$(ECO_NEW_REGISTERS),'$(pattern)')

# The grid is the released one, but rerouted signal metal on met5 can stand
# between a strap end and the die edge, so the ECO DEF is read again.
ECO_POWER_SOURCES ?= signoff/power_sources_eco.toml

eco-power-sources: $(ECO_LAYOUT_TARGET)
	python3 scripts/power_sources.py $(ECO_LAYOUT_DEF) $(ECO_POWER_SOURCES) eco-power-sources
	@sed -n '/^\[power\]/,$$p' $(POWER_SOURCES) > $(ECO_DIR)/power_sources.released
	@if sed -n '/^\[power\]/,$$p' $(ECO_POWER_SOURCES) | cmp -s - $(ECO_DIR)/power_sources.released; \
	then echo "feed points equal those of $(POWER_SOURCES)"; \
	else echo "feed points differ from those of $(POWER_SOURCES)"; fi

# ---------------------------------------------------------------------------
# Project checks of the ECO layout
# ---------------------------------------------------------------------------
# The release checks of scripts/checks.mk, on the ECO layout, its chain
# report and the parasitics of its own sign-off runs. The layout's files go
# by absolute path, so that make takes them as they are and never runs the
# stage for them, which a fault's copy of the project cannot do.
ECO_CHECK_DIR ?= $(ECO_DIR)/checks
ECO_CHECK      = $(MAKE) --no-print-directory CHECK_DEF=$(abspath $(ECO_LAYOUT_DEF)) \
                 CHECK_CHAINS=$(abspath $(ECO_LAYOUT_CHAINS)) CHECK_TREE=1

.PHONY: eco-scan-shift eco-clock-report eco-exit-report eco-clock-report-120 eco-exit-report-120 \
        eco-four-state eco-lanes-check eco-check-floorplan

eco-scan-shift:
	@$(ECO_CHECK) CHECK_DIR=$(ECO_CHECK_DIR) scan-shift

eco-clock-report:
	@$(ECO_CHECK) CHECK_DIR=$(ECO_CHECK_DIR) CHECK_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics clock-report

eco-exit-report:
	@$(ECO_CHECK) CHECK_DIR=$(ECO_CHECK_DIR) CHECK_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics exit-report

eco-clock-report-120:
	@$(ECO_CHECK) CHECK_DIR=$(ECO_CHECK_DIR)_120 CHECK_SPEF_DIR=$(ECO_SIGNOFF_OUT_120)/parasitics \
	  CHECK_SDC_func=$(FUNC_120_SDC) clock-report

eco-exit-report-120:
	@$(ECO_CHECK) CHECK_DIR=$(ECO_CHECK_DIR)_120 CHECK_SPEF_DIR=$(ECO_SIGNOFF_OUT_120)/parasitics \
	  CHECK_SDC_func=$(FUNC_120_SDC) exit-report

# Four-state reset run and the two- and three-lane builds, on the patched
# RTL with the patched cases
eco-four-state: eco-sources
	@$(MAKE) --no-print-directory sim-four-state BENCH_DIR=$(ECO_DIR)/bench \
	  BENCH_RTL="$(ECO_RTL_FILES)" BENCH_ARGS=+cases=$(ECO_SRC)/tests/cases

eco-lanes-check: eco-sources
	@$(MAKE) --no-print-directory lanes-check LANES_SOURCE=$(ECO_SRC)/rtl LANES_DESIGN=design.json \
	  LANES_DIR=$(ECO_DIR)/lanes

# Floorplan and scan targets on the ECO layout, which holds every cell that
# the stage placed: new cells, spares and repair buffers. Spare flops have
# their scan data tied, so they stand in no chain.
eco-check-floorplan:
	@test -f $(ECO_LAYOUT_DEF) || { echo "FAIL $(ECO_LAYOUT_DEF) does not exist"; exit 1; }
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEF=$(SRAM_LEF) CHECKED_DEF=$(ECO_LAYOUT_DEF) \
	FLOW_CONFIG=flow/config.mk SPARE_CELLS='$(ECO_SPARE_CELLS)' \
	$(TIMING_SHELL) -exit scripts/check_floorplan.tcl

ECO_SIGNOFF_CHECKS ?= eco-scan-shift eco-clock-report eco-exit-report eco-clock-report-120 eco-exit-report-120 \
                      eco-four-state eco-check-floorplan

# ---------------------------------------------------------------------------
# Hand-off views of the ECO layout
# ---------------------------------------------------------------------------
# Built by scripts/views.mk into their own folder. The small ones are kept
# in views/eco, and the released ones in views/ stay as they are. Their headers
# name the ECO DEF, whose content repeats from run to run, where the
# router's database holds its objects in an order that does not.
ECO_VIEWS_WORK ?= $(ECO_DIR)/views
ECO_VIEWS_OUT  ?= views/eco
ECO_VIEWS       = $(MAKE) --no-print-directory VIEWS_WORK=$(ECO_VIEWS_WORK) VIEWS_OUT=$(ECO_VIEWS_OUT) \
                  VIEWS_DEF=$(abspath $(ECO_LAYOUT_DEF)) VIEWS_ODB=$(abspath $(ECO_LAYOUT_ODB)) \
                  VIEWS_GDS=$(abspath $(ECO_LAYOUT_GDS)) VIEWS_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics \
                  VIEWS_STAMP_SOURCE=$(abspath $(ECO_LAYOUT_DEF)) \
                  VIEWS_LAYOUT= VIEWS_TARGET=eco-views

.PHONY: eco-views eco-views-check eco-views-update eco-pins-check

eco-views: $(ECO_LAYOUT_TARGET)
	@$(ECO_VIEWS) views

eco-views-check:
	@$(ECO_VIEWS) views-check

eco-views-update: eco-views
	@$(ECO_VIEWS) views-update

# The ECO keeps the released pins: the written pin order and the
# abstract's pin shapes must equal those committed for it.
ECO_PINS_RELEASED ?= views

eco-pins-check:
	python3 scripts/views/compare_pins.py \
	  --pin-order $(ECO_PINS_RELEASED)/pin_order.rst $(ECO_VIEWS_WORK)/pin_order.rst \
	  --lef $(ECO_PINS_RELEASED)/$(TOP).lef $(ECO_VIEWS_WORK)/$(TOP).lef

ECO_SIGNOFF_CHECKS += eco-pins-check spare-report

# ---------------------------------------------------------------------------
# Function checks of the change
# ---------------------------------------------------------------------------
ECO_CASES        := $(ECO_SRC)/tests/cases
ECO_BENCH_DIR    ?= $(ECO_DIR)/function_bench
ECO_BENCH_PERIOD ?= 9.259

.PHONY: eco-model-test eco-bench eco-function-check eco-function-check-120

# Reference model of the change
eco-model-test: $(ECO_SRC)/patched
	python3 -m pytest -q -p no:cacheprovider $(ECO_SRC)/model/tests

# The twelve runs on the patched RTL and cases. They are built by Verilator,
# as the sign-off bench check builds them, so that the total compares with
# its 40 s.
eco-bench: $(ECO_SRC)/patched
	@mkdir -p $(ECO_BENCH_DIR)
	@status=0; \
	$(MAKE) --no-print-directory -f tb/bench.mk bench VERILATE=verilator BENCH_DIR=$(ECO_BENCH_DIR) \
	  BENCH_RTL="$(ECO_RTL_FILES)" BENCH_ARGS=+cases=$(ECO_CASES) BENCH_PERIOD=$(ECO_BENCH_PERIOD) \
	  > $(ECO_BENCH_DIR)/runs.txt 2>&1 || status=1; \
	cat $(ECO_BENCH_DIR)/runs.txt; \
	awk '$$3 == "s" { total += $$2 } END { printf "%-20s %6.3f s\n", "total", total }' $(ECO_BENCH_DIR)/runs.txt; \
	exit $$status

# Sign-off function checks of the ECO configurations, which a change adds
# for each grade with the locked limits unchanged: the 108 MHz one with
# coverage and mutants, the 120 MHz one with its bench runs at that period
eco-function-check: $(ECO_SRC)/patched
	signoff run signoff/weathervane_dmx_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/eco_function

eco-function-check-120: $(ECO_SRC)/patched
	signoff run signoff/weathervane_dmx_eco_120.toml --only lock,design,bench --out build/signoff/eco_function_120


# ---------------------------------------------------------------------------
# Continuous integration of the ECO layout
# ---------------------------------------------------------------------------
# The ECO stage on the rebuilt released layout, then the router's rules,
# slack and frozen table of both grades on the ECO layout with the pending
# list. A change adds these targets and the ECO's floorplan check and
# equivalence to CI.
.PHONY: eco-route-check

eco-route-check: eco-layout eco-frozen
	@status=0; for config in $(TOP)_eco $(TOP)_eco_120; do \
	  signoff run signoff/$$config.toml --only routing,slack,frozen --out build/signoff/ci_route_$$config || status=1; \
	done; exit $$status


# ---------------------------------------------------------------------------
# Picture of the ECO layout
# ---------------------------------------------------------------------------
# The README shows the layout of the current release, reduced to 64 colours
.PHONY: eco-picture

$(ECO_FLOW)/layout.png: $(ECO_LAYOUT_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS=$(SRAM_LEF) \
	PICTURE_DEF=$(abspath $<) PICTURE=$(abspath $@) openroad -gui -exit flow/picture.tcl > $@.log 2>&1 || (tail $@.log; exit 1)

eco-picture: $(ECO_FLOW)/layout.png
	convert $< -colors 64 PNG8:runs/layout.png
