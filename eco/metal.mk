# ===========================================================================
# metal.mk : metal-only ECO stage on the released spare cells
# ===========================================================================

# The stage starts from the released routed layout, recognised by the
# checksum of its final DEF, and connects spare cells where they stand. A
# change sets METAL_START_SHA to the release record's checksum and lists
# its patches in METAL_PATCHES; with no checksum set, the stage refuses to
# start.
METAL_DIR        ?= build/metal
METAL_FLOW       := $(METAL_DIR)/flow
METAL_START_DEF  := $(FINAL_DEF)
METAL_START_ODB  := $(RESULTS)/6_final.odb
METAL_START_SHA  ?=
METAL_BASE_NETLIST := $(SYNTH_NETLIST)
METAL_NETLIST    := $(METAL_DIR)/synth/$(TOP).v
METAL_THREADS    ?= 8

# ---------------------------------------------------------------------------
# Patched copy
# ---------------------------------------------------------------------------
METAL_SRC     := $(METAL_DIR)/src
METAL_PATCHES ?=

$(METAL_DIR)/sources.sha256: $(METAL_PATCHES) $(ECO_BASE) FORCE
	$(content_stamp)

$(METAL_SRC)/patched: $(METAL_DIR)/sources.sha256
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)/tests
	cp -r rtl model doc $(METAL_SRC)/
	cp -r tests/cases $(METAL_SRC)/tests/
	for patch in $(METAL_PATCHES); do \
	  patch -d $(METAL_SRC) -p1 --quiet --no-backup-if-mismatch --forward < $$patch || exit 1; \
	done
	touch $@

.PHONY: metal-sources
metal-sources: $(METAL_SRC)/patched

# Settings by sub-stage: routing layers of the change, corners and modes
# of its timing check
METAL_BOTTOM_LAYER := met1
METAL_TOP_LAYER    := met3
METAL_CORNERS      := ss_100C_1v60 ff_n40C_1v95
METAL_MODES        := func shift
METAL_RC_max       := $(ECO_RULES_DIR)/rules.openrcx.sky130A.max.calibre
METAL_RC_min       := $(ECO_RULES_DIR)/rules.openrcx.sky130A.min.calibre
METAL_RC_ss_100C_1v60 := $(METAL_RC_max)
METAL_RC_ff_n40C_1v95 := $(METAL_RC_min)
METAL_REJECT       ?=

# ---------------------------------------------------------------------------
# m0 start
# ---------------------------------------------------------------------------
$(METAL_FLOW)/start.checked: $(METAL_START_DEF)
	@mkdir -p $(@D)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if [ -z "$(METAL_START_SHA)" ]; then echo "METAL: METAL_START_SHA names no released layout"; rm -f $@.new; exit 1; fi
	@if [ "$$(cat $@.new)" != "$(METAL_START_SHA)" ]; then \
	  echo "METAL: $< is not the released layout (sha256 $$(cat $@.new))"; rm -f $@.new; exit 1; fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@echo "METAL: start layout $< has the released sha256 $(METAL_START_SHA)"

# ---------------------------------------------------------------------------
# m1 mapping onto spares
# ---------------------------------------------------------------------------
# Settings file of sub-stage $(1) with lines $(2), rewritten only on change
define metal_settings
	@mkdir -p $(METAL_FLOW)
	@printf '%s\n' $(2) > $(METAL_FLOW)/$(1).settings.new
	@if cmp -s $(METAL_FLOW)/$(1).settings.new $(METAL_FLOW)/$(1).settings; then rm $(METAL_FLOW)/$(1).settings.new; \
	else mv $(METAL_FLOW)/$(1).settings.new $(METAL_FLOW)/$(1).settings; fi
endef

$(METAL_FLOW)/m1.settings: FORCE
	$(call metal_settings,m1,'reject=$(METAL_REJECT)')

$(METAL_FLOW)/m1.sha256: $(METAL_FLOW)/start.checked $(METAL_BASE_NETLIST) $(METAL_NETLIST) $(SRAM_LIB) \
                         $(METAL_FLOW)/m1.settings flow/metal_map.py flow/eco_diff.py FORCE
	$(content_stamp)

$(METAL_FLOW)/m1_edits.tcl: $(METAL_FLOW)/m1.sha256
	python3 flow/metal_map.py --base $(METAL_BASE_NETLIST) --new $(METAL_NETLIST) --def $(METAL_START_DEF) \
	  --lib $(SLOW_LIB) --lib $(SRAM_LIB) --lef $(SC_LEF) --tech-lef $(TECH_LEF) \
	  $(addprefix --reject ,$(METAL_REJECT)) --tcl $@ --report $(METAL_FLOW)/m1_map.rpt > $(METAL_FLOW)/m1.log 2>&1 \
	  || { tail -5 $(METAL_FLOW)/m1.log; rm -f $@; exit 1; }
	@grep -E "^(changed|mapping|spare outputs)|^  spare_|^  changed" $(METAL_FLOW)/m1_map.rpt

.PHONY: metal-map
metal-map: $(METAL_FLOW)/m1_edits.tcl

# ---------------------------------------------------------------------------
# m2 connections and routing
# ---------------------------------------------------------------------------
$(METAL_FLOW)/m2.settings: FORCE
	$(call metal_settings,m2,layers=$(METAL_BOTTOM_LAYER)-$(METAL_TOP_LAYER))

$(METAL_FLOW)/m2.sha256: $(METAL_FLOW)/m1_edits.tcl $(METAL_START_ODB) $(METAL_FLOW)/m2.settings flow/metal_route.tcl \
                         flow/eco_record.tcl flow/global_route.tcl flow/padding.tcl FORCE
	$(content_stamp)

$(METAL_FLOW)/6_metal.odb: $(METAL_FLOW)/m2.sha256
	@rm -f $@
	@start=$$(date +%s); \
	ECO_INPUT=$(abspath $(METAL_START_ODB)) ECO_OUTPUT=$(abspath $@) ECO_WORK=$(abspath $(METAL_FLOW)) \
	ECO_LOG=$(abspath $(METAL_FLOW))/m2_route.log ECO_CHANGED=$(abspath $(METAL_FLOW))/m2_changed.txt \
	ECO_CHANGES_LOG=$(abspath $(METAL_FLOW))/metal_changes.log METAL_EDITS=$(abspath $(METAL_FLOW))/m1_edits.tcl \
	METAL_BOTTOM_LAYER=$(METAL_BOTTOM_LAYER) METAL_TOP_LAYER=$(METAL_TOP_LAYER) FLOW_DIR=$(abspath flow) \
	$(ROUTER) -threads $(METAL_THREADS) -exit flow/metal_route.tcl > $(METAL_FLOW)/m2_route.run.log 2>&1 \
	  || { tail -20 $(METAL_FLOW)/m2_route.log; exit 1; }; \
	echo "METAL m2_route: $$(( $$(date +%s) - start )) s"
	@grep -E "^(router|antenna|wires kept|nets to route|rerouted)" $(METAL_FLOW)/m2_route.log

$(METAL_FLOW)/6_metal.def: $(METAL_FLOW)/6_metal.odb flow/write_def.tcl
	DEF_FROM=$(abspath $<) DEF_TO=$(abspath $@) $(ROUTER) -exit flow/write_def.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; rm -f $@; exit 1; }

# The routes of the changed nets, against the released layers
$(METAL_FLOW)/m2_layers.rpt: $(METAL_FLOW)/6_metal.def $(METAL_START_DEF) flow/metal_layers.py
	python3 flow/metal_layers.py --old $(METAL_START_DEF) --new $(METAL_FLOW)/6_metal.def \
	  --changes $(METAL_FLOW)/metal_changes.log --tech-lef $(TECH_LEF) --report $@.new \
	  || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@tail -3 $@

# ---------------------------------------------------------------------------
# m3 timing of the changed nets
# ---------------------------------------------------------------------------
# Each corner is extracted from the new DEF by the script of the views,
# which gives sign-off's parasitics
METAL_SPEF = $(METAL_FLOW)/m3_$(1).spef

$(METAL_FLOW)/m3_%.spef: $(METAL_FLOW)/6_metal.def scripts/views/extract.tcl
	VIEWS_LEFS="$(TECH_LEF) $(SC_LEF) $(abspath $(SRAM_LEF))" VIEWS_DEF=$(abspath $<) \
	VIEWS_RC_RULES=$(METAL_RC_$*) VIEWS_SPEF_OUT=$(abspath $@) \
	openroad -no_init -no_splash -threads 1 -exit scripts/views/extract.tcl > $@.log 2>&1 || { tail -5 $@.log; rm -f $@; exit 1; }

$(METAL_FLOW)/m3_timing.ok: $(METAL_FLOW)/6_metal.odb $(foreach corner,$(METAL_CORNERS),$(call METAL_SPEF,$(corner))) \
                            $(FUNC_120_SDC) $(SHIFT_SDC) flow/metal_timing.tcl flow/eco_record.tcl
	@rm -f $@
	ECO_INPUT=$(abspath $<) ECO_WORK=$(abspath $(METAL_FLOW)) ECO_LOG=$(abspath $(METAL_FLOW))/m3_timing.log \
	ECO_CHANGED=$(abspath $(METAL_FLOW))/m3_changed.txt ECO_CHANGED_IN=$(abspath $(METAL_FLOW))/metal_changes.log \
	ECO_CORNERS="$(METAL_CORNERS)" ECO_MODES="$(METAL_MODES)" \
	$(foreach corner,$(METAL_CORNERS),ECO_LIBS_$(corner)="$(call ECO_CORNER_LIBS,$(corner))" \
	  ECO_SPEF_$(corner)=$(abspath $(call METAL_SPEF,$(corner)))) \
	ECO_SDC_func=$(abspath $(FUNC_120_SDC)) ECO_SDC_shift=$(abspath $(SHIFT_SDC)) FLOW_DIR=$(abspath flow) \
	$(TIMING_SHELL) -threads $(METAL_THREADS) -exit flow/metal_timing.tcl > $(METAL_FLOW)/m3_timing.run.log 2>&1 \
	  || { grep -E "slack|limits|error" $(METAL_FLOW)/m3_timing.log; tail -5 $(METAL_FLOW)/m3_timing.run.log; exit 1; }
	@grep -E "^(slack|limits)" $(METAL_FLOW)/m3_timing.log
	@touch $@

# ---------------------------------------------------------------------------
# m4 GDS
# ---------------------------------------------------------------------------
# As the functional stage's e5: the DEF streamed with the kit's cell and SRAM GDS,
# then the pins copied to metal
$(METAL_FLOW)/klayout.lyt: $(ECO_PLATFORM_DIR)/sky130hd.lyt $(TECH_LEF) $(SC_LEF) $(SRAM_LEF)
	@mkdir -p $(@D)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(SRAM_LEF) --reference-dir $(METAL_FLOW)

$(METAL_FLOW)/m4.sha256: $(METAL_FLOW)/6_metal.def $(METAL_FLOW)/klayout.lyt $(ECO_GDS_FILES) \
                         $(FLOW_HOME)/util/def2stream.py flow/gds_pins.py FORCE
	$(content_stamp)

$(METAL_FLOW)/$(TOP).gds: $(METAL_FLOW)/m4.sha256
	@rm -f $@
	@start=$$(date +%s); \
	klayout -zz -rd design_name=$(TOP) -rd in_def=$(abspath $(METAL_FLOW))/6_metal.def \
	  -rd in_files="$(ECO_GDS_FILES)" -rd seal_file= -rd layer_map= \
	  -rd out_file=$(abspath $(METAL_FLOW))/6_metal_merged.gds -rd tech_file=$(abspath $(METAL_FLOW))/klayout.lyt \
	  -r $(FLOW_HOME)/util/def2stream.py > $(METAL_FLOW)/m4_merge.log 2>&1 || { tail -5 $(METAL_FLOW)/m4_merge.log; exit 1; }; \
	klayout -b -r flow/gds_pins.py -rd source=$(abspath $(METAL_FLOW))/6_metal_merged.gds -rd target=$(abspath $@) \
	  > $@.log 2>&1 || { tail $@.log; exit 1; }; \
	echo "METAL m4_gds: $$(( $$(date +%s) - start )) s"
	@grep -E "ERROR|orphan|matching" $(METAL_FLOW)/m4_merge.log; cat $@.log

# Scan chains are the released layout's, since no flop changes
$(METAL_FLOW)/scan_chains.tsv: $(REPORTS)/scan_chains.tsv $(METAL_FLOW)/6_metal.odb
	cp $< $@

.PHONY: metal-layout
metal-layout: $(METAL_FLOW)/6_metal.def $(METAL_FLOW)/m2_layers.rpt $(METAL_FLOW)/m3_timing.ok \
              $(METAL_FLOW)/$(TOP).gds $(METAL_FLOW)/scan_chains.tsv

# ---------------------------------------------------------------------------
# Function checks of the change
# ---------------------------------------------------------------------------
METAL_CASES        := $(METAL_SRC)/tests/cases
METAL_RTL_FILES    := $(addprefix $(METAL_SRC)/,$(RTL_FILES))
METAL_BENCH_DIR    ?= $(METAL_DIR)/function_bench
METAL_BENCH_PERIOD ?= $(ECO_BENCH_PERIOD)

.PHONY: metal-model-test metal-bench metal-function-check metal-function-check-120 \
        metal-four-state metal-lanes-check

# Reference model of the change
metal-model-test: $(METAL_SRC)/patched
	python3 -m pytest -q -p no:cacheprovider $(METAL_SRC)/model/tests

# The twelve runs on the patched RTL and cases, built as eco-bench builds them
metal-bench: $(METAL_SRC)/patched
	@mkdir -p $(METAL_BENCH_DIR)
	@status=0; \
	$(MAKE) --no-print-directory -f tb/bench.mk bench VERILATE=verilator BENCH_DIR=$(METAL_BENCH_DIR) \
	  BENCH_RTL="$(METAL_RTL_FILES)" BENCH_ARGS=+cases=$(METAL_CASES) BENCH_PERIOD=$(METAL_BENCH_PERIOD) \
	  > $(METAL_BENCH_DIR)/runs.txt 2>&1 || status=1; \
	cat $(METAL_BENCH_DIR)/runs.txt; \
	awk '$$3 == "s" { total += $$2 } END { printf "%-20s %6.3f s\n", "total", total }' $(METAL_BENCH_DIR)/runs.txt; \
	exit $$status

# Sign-off function checks of the metal configurations, which a change
# adds for each grade: the 108 MHz one with
# coverage and mutants, the 120 MHz one with its bench runs at that period
metal-function-check: $(METAL_SRC)/patched
	signoff run signoff/weathervane_dmx_metal.toml --only lock,design,bench,coverage,mutants \
	  --out build/signoff/metal_function

metal-function-check-120: $(METAL_SRC)/patched
	signoff run signoff/weathervane_dmx_metal_120.toml --only lock,design,bench --out build/signoff/metal_function_120

# Four-state reset run and the two- and three-lane builds, on the patched
# RTL with the patched cases
metal-four-state: metal-sources
	@$(MAKE) --no-print-directory sim-four-state BENCH_DIR=$(METAL_DIR)/bench \
	  BENCH_RTL="$(METAL_RTL_FILES)" BENCH_ARGS=+cases=$(METAL_CASES)

metal-lanes-check: metal-sources
	@$(MAKE) --no-print-directory lanes-check LANES_SOURCE=$(METAL_SRC)/rtl LANES_DESIGN=design.json \
	  LANES_DIR=$(METAL_DIR)/lanes

# ---------------------------------------------------------------------------
# Metal layout under sign-off
# ---------------------------------------------------------------------------
METAL_LAYOUT_DEF     ?= $(METAL_FLOW)/6_metal.def
METAL_LAYOUT_ODB     ?= $(METAL_FLOW)/6_metal.odb
METAL_LAYOUT_GDS     ?= $(METAL_FLOW)/$(TOP).gds
METAL_LAYOUT_CHAINS  ?= $(METAL_FLOW)/scan_chains.tsv
METAL_SIGNOFF_OUT    ?= build/signoff_metal
METAL_SIGNOFF_OUT_120 ?= build/signoff_metal_120

# The grid is the released one and met4 and met5 stay as they are, but the
# feed points are read again from the metal DEF and compared
METAL_POWER_SOURCES ?= signoff/power_sources_metal.toml

.PHONY: metal-power-sources
metal-power-sources: metal-layout
	python3 scripts/power_sources.py $(METAL_LAYOUT_DEF) $(METAL_POWER_SOURCES) metal-power-sources
	@sed -n '/^\[power\]/,$$p' $(POWER_SOURCES) > $(METAL_DIR)/power_sources.released
	@if sed -n '/^\[power\]/,$$p' $(METAL_POWER_SOURCES) | cmp -s - $(METAL_DIR)/power_sources.released; \
	then echo "feed points equal those of $(POWER_SOURCES)"; \
	else echo "feed points differ from those of $(POWER_SOURCES)"; fi

# ---------------------------------------------------------------------------
# Project checks of the metal layout
# ---------------------------------------------------------------------------
# As for the released layout: the checks of scripts/checks.mk on the metal layout,
# its chain report and the parasitics of its own sign-off runs
METAL_CHECK_DIR ?= $(METAL_DIR)/checks
METAL_CHECK      = $(MAKE) --no-print-directory CHECK_DEF=$(abspath $(METAL_LAYOUT_DEF)) \
                   CHECK_CHAINS=$(abspath $(METAL_LAYOUT_CHAINS)) CHECK_TREE=1

.PHONY: metal-scan-shift metal-clock-report metal-exit-report metal-clock-report-120 metal-exit-report-120 \
        metal-check-floorplan metal-spare-report

metal-scan-shift:
	@$(METAL_CHECK) CHECK_DIR=$(METAL_CHECK_DIR) scan-shift

metal-clock-report:
	@$(METAL_CHECK) CHECK_DIR=$(METAL_CHECK_DIR) CHECK_SPEF_DIR=$(METAL_SIGNOFF_OUT)/parasitics clock-report

metal-exit-report:
	@$(METAL_CHECK) CHECK_DIR=$(METAL_CHECK_DIR) CHECK_SPEF_DIR=$(METAL_SIGNOFF_OUT)/parasitics exit-report

metal-clock-report-120:
	@$(METAL_CHECK) CHECK_DIR=$(METAL_CHECK_DIR)_120 CHECK_SPEF_DIR=$(METAL_SIGNOFF_OUT_120)/parasitics \
	  CHECK_SDC_func=$(FUNC_120_SDC) clock-report

metal-exit-report-120:
	@$(METAL_CHECK) CHECK_DIR=$(METAL_CHECK_DIR)_120 CHECK_SPEF_DIR=$(METAL_SIGNOFF_OUT_120)/parasitics \
	  CHECK_SDC_func=$(FUNC_120_SDC) exit-report

metal-check-floorplan:
	@test -f $(METAL_LAYOUT_DEF) || { echo "FAIL $(METAL_LAYOUT_DEF) does not exist"; exit 1; }
	TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) SRAM_LEF=$(SRAM_LEF) CHECKED_DEF=$(METAL_LAYOUT_DEF) \
	FLOW_CONFIG=flow/config.mk SPARE_CELLS='$(ECO_SPARE_CELLS)' \
	$(TIMING_SHELL) -exit scripts/check_floorplan.tcl

# Used spares and the reach of those left
metal-spare-report:
	@$(MAKE) --no-print-directory spare-report SPARE_DEF=$(METAL_LAYOUT_DEF) SPARE_DIR=$(METAL_DIR)/spares

METAL_SIGNOFF_CHECKS ?= metal-scan-shift metal-clock-report metal-exit-report metal-clock-report-120 \
                        metal-exit-report-120 metal-four-state metal-check-floorplan metal-pins-check \
                        metal-spare-report mask-list

# ---------------------------------------------------------------------------
# Hand-off views of the metal layout
# ---------------------------------------------------------------------------
METAL_VIEWS_WORK ?= $(METAL_DIR)/views
METAL_VIEWS_OUT  ?= views/metal
METAL_VIEWS       = $(MAKE) --no-print-directory VIEWS_WORK=$(METAL_VIEWS_WORK) VIEWS_OUT=$(METAL_VIEWS_OUT) \
                    VIEWS_DEF=$(abspath $(METAL_LAYOUT_DEF)) VIEWS_ODB=$(abspath $(METAL_LAYOUT_ODB)) \
                    VIEWS_GDS=$(abspath $(METAL_LAYOUT_GDS)) VIEWS_SPEF_DIR=$(METAL_SIGNOFF_OUT)/parasitics \
                    VIEWS_STAMP_SOURCE=$(abspath $(METAL_LAYOUT_DEF)) \
                    VIEWS_LAYOUT= VIEWS_TARGET=metal-views

.PHONY: metal-views metal-views-check metal-views-update metal-pins-check

metal-views: metal-layout
	@$(METAL_VIEWS) views

metal-views-check:
	@$(METAL_VIEWS) views-check

metal-views-update: metal-views
	@$(METAL_VIEWS) views-update

# The pins stay the released ones: the written pin order and the
# abstract's pin shapes must equal those committed for the release
metal-pins-check:
	python3 scripts/views/compare_pins.py \
	  --pin-order $(VIEWS_OUT)/pin_order.rst $(METAL_VIEWS_WORK)/pin_order.rst \
	  --lef $(VIEWS_OUT)/$(TOP).lef $(METAL_VIEWS_WORK)/$(TOP).lef

# ---------------------------------------------------------------------------
# Continuous integration of the metal layout
# ---------------------------------------------------------------------------
# The flow, then the metal stage on its layout, then the router's rules,
# slack and frozen tables of both grades. A change adds this target, the
# used spares and equivalence with the patched RTL to CI.
.PHONY: metal-route-check

metal-route-check: gds metal-layout
	@status=0; for config in $(TOP)_metal $(TOP)_metal_120; do \
	  signoff run signoff/$$config.toml --only routing,slack,frozen --out build/signoff/ci_route_$$config || status=1; \
	done; exit $$status


# ---------------------------------------------------------------------------
# Picture of the metal layout
# ---------------------------------------------------------------------------
.PHONY: metal-picture

$(METAL_FLOW)/layout.png: $(METAL_LAYOUT_DEF) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(TECH_LEF) SC_LEF=$(SC_LEF) ADDITIONAL_LEFS=$(SRAM_LEF) \
	PICTURE_DEF=$(abspath $<) PICTURE=$(abspath $@) openroad -gui -exit flow/picture.tcl > $@.log 2>&1 || (tail $@.log; exit 1)

metal-picture: $(METAL_FLOW)/layout.png
	convert $< -colors 64 PNG8:runs/layout.png

# The layers of the rerouted nets, on the files as they are, for a copy of
# the project that cannot run the stage
.PHONY: metal-layers-check
metal-layers-check:
	@mkdir -p $(METAL_DIR)/checks
	@python3 flow/metal_layers.py --old $(abspath $(METAL_START_DEF)) --new $(abspath $(METAL_LAYOUT_DEF)) \
	  --changes $(abspath $(METAL_FLOW))/metal_changes.log --tech-lef $(TECH_LEF) \
	  --report $(METAL_DIR)/checks/layers.rpt; status=$$?; cat $(METAL_DIR)/checks/layers.rpt 2>/dev/null; exit $$status
