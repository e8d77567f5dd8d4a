# ===========================================================================
# metal.mk : release 2.2 metal-only ECO on release 2.1's spare cells
# ===========================================================================

# Release 2.1's patches, stage and configurations stay as they are. The
# stage starts from its ECO layout, recognised by the checksum of its DEF,
# and connects spare cells where they stand.
METAL_DIR        ?= build/metal
METAL_FLOW       := $(METAL_DIR)/flow
METAL_START_DEF  := $(ECO_DIR)/flow/6_eco.def
METAL_START_ODB  := $(ECO_DIR)/flow/6_eco.odb
METAL_START_SHA  := f8e437b82d3ff40352bf86e29c21d97ce5de2c6f30342eccc9803c9bd5ba5d31
METAL_NETLIST    := $(METAL_DIR)/synth/$(TOP).v
METAL_THREADS    ?= 8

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
	@if [ "$$(cat $@.new)" != "$(METAL_START_SHA)" ]; then \
	  echo "METAL: $< is not release 2.1's layout (sha256 $$(cat $@.new))"; rm -f $@.new; exit 1; fi
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
	@echo "METAL: start layout $< has release 2.1's sha256 $(METAL_START_SHA)"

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

$(METAL_FLOW)/m1.sha256: $(METAL_FLOW)/start.checked $(ECO_NETLIST) $(METAL_NETLIST) $(SRAM_LIB) \
                         $(METAL_FLOW)/m1.settings flow/metal_map.py flow/eco_diff.py FORCE
	$(content_stamp)

$(METAL_FLOW)/m1_edits.tcl: $(METAL_FLOW)/m1.sha256
	python3 flow/metal_map.py --base $(ECO_NETLIST) --new $(METAL_NETLIST) --def $(METAL_START_DEF) \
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

# The routes of the changed nets, against release 2.1's layers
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
# As release 2.1's e5: the DEF streamed with the kit's cell and SRAM GDS,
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

# Scan chains are release 2.1's, since no flop changed
$(METAL_FLOW)/scan_chains.tsv: $(ECO_DIR)/flow/scan_chains.tsv $(METAL_FLOW)/6_metal.odb
	cp $< $@

.PHONY: metal-layout
metal-layout: $(METAL_FLOW)/6_metal.def $(METAL_FLOW)/m2_layers.rpt $(METAL_FLOW)/m3_timing.ok \
              $(METAL_FLOW)/$(TOP).gds $(METAL_FLOW)/scan_chains.tsv
