# ===========================================================================
# views.mk : hand-off views of the final layout
# ===========================================================================

VIEWS_WORK       ?= build/views
VIEWS_OUT        ?= $(if $(VIEWS_LAYOUT_NAME),views/$(VIEWS_LAYOUT_NAME),views)
VIEWS_CORNERS    ?= ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEWS_MODES      ?= func func_120 shift
VIEWS_SDC_DIR    ?= constraints
VIEWS_SDC_CORNER ?= ss_100C_1v60
VIEWS_MODEL_MODE ?= func
VIEWS_TARGET     ?= views

# The product's views stand in views/ and another layout's in a folder of
# its own below it. Their headers and the checks' hints give the layout in
# the make command, since every layout's final files have the same names.
VIEWS_LAYOUT_NAME ?= $(filter-out product,$(LAYOUT))
VIEWS_COMMAND      = $(VIEWS_TARGET)$(if $(VIEWS_LAYOUT_NAME), LAYOUT=$(VIEWS_LAYOUT_NAME))
VIEWS_UPDATE       = $(VIEWS_TARGET)-update$(if $(VIEWS_LAYOUT_NAME), LAYOUT=$(VIEWS_LAYOUT_NAME))

# ---------------------------------------------------------------------------
# Final layout
# ---------------------------------------------------------------------------
# The flow's last layout and sign-off's parasitics, unless other files are
# named. VIEWS_LAYOUT is the target that brings them up to date first.
VIEWS_LAYOUT   ?= gds
VIEWS_DEF      ?= $(FINAL_DEF)
VIEWS_ODB      ?= $(FINAL_ODB)
# The layout file that a view's header names with its checksum
VIEWS_STAMP_SOURCE ?= $(VIEWS_ODB)
VIEWS_GDS      ?= $(FINAL_GDS)
VIEWS_SPEF_DIR ?= $(or $(SIGNOFF_OUT),build/signoff_full)/parasitics
VIEWS_LEFS     ?= $(TECH_LEF) $(SC_LEF) $(SRAM_LEF)

VIEWS_CELL_LIB = $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib
VIEWS_LIBS     = $(call VIEWS_CELL_LIB,$(1)) $(SRAM_LIB)
VIEWS_RC_RULES = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(VIEWS_RC_$(1)).calibre
VIEWS_RC_ss_100C_1v60 = max
VIEWS_RC_tt_025C_1v80 = nom
VIEWS_RC_ff_n40C_1v95 = min

VIEWS_PHYSICAL_CELLS   ?= sky130_fd_sc_hd__tapvpwrvgnd_* sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* \
                          sky130_ef_sc_hd__decap_* sky130_fd_sc_hd__diode_*
VIEWS_ROOT_CLOCK       ?= clk_core
VIEWS_FORWARDED_CLOCKS ?= ldpc_clk tp_clk
VIEWS_OBS_LAYERS       ?= met1 met2 met3 met4 met5

VIEWS_EMPTY           :=
VIEWS_SPACE           := $(VIEWS_EMPTY) $(VIEWS_EMPTY)
VIEWS_PHYSICAL_REGEX   = $(subst $(VIEWS_SPACE),|,$(subst *,[a-z0-9_]*,$(strip $(VIEWS_PHYSICAL_CELLS))))
VIEWS_MAKE            := $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# ---------------------------------------------------------------------------
# View files
# ---------------------------------------------------------------------------
VIEWS_RAW    = $(VIEWS_WORK)/raw
VIEWS_CHECKS = $(VIEWS_WORK)/check
VIEWS_SMALL  = $(TOP).lef $(foreach corner,$(VIEWS_CORNERS),$(TOP)_$(corner).lib) \
               $(foreach mode,$(VIEWS_MODES),$(TOP)_$(mode).sdc) pin_order.rst
VIEWS_LARGE  = $(TOP).gds $(TOP).v $(TOP)_physical.v $(foreach corner,$(VIEWS_CORNERS),$(TOP)_$(corner).spef)
VIEWS_FILES  = $(addprefix $(VIEWS_WORK)/,$(VIEWS_SMALL) $(VIEWS_LARGE))

# Scripts on the final layout run in the router's shell, ROUTER, from
# the tools' make include; the checks run in OpenROAD, as a chip would read
# the views.
define router_session
	@test -n "$(ROUTER)" || { echo "VIEWS ERROR: no router command (ROUTER)"; exit 1; }
	@mkdir -p $(@D)
	$(2) $(ROUTER) -threads 1 -exit scripts/views/$(1) > $(3) 2>&1 || { tail -5 $(3); exit 1; }
endef

# Header of generated view $(1) in comment style $(2), about $(3), from script $(4), sources $(5), notes $(6)
define stamp
	python3 scripts/views/stamp.py --style $(2) --about "$(3)" --target "$(VIEWS_COMMAND)" --script $(4) \
	  $(addprefix --source ,$(5)) $(6) $< $(1)
endef

VIEWS_SDC_NOTE = --note "Port budgets that follow the clock tree are resolved at $(VIEWS_SDC_CORNER)." \
                 --note "Exceptions and case analysis are those of $(VIEWS_SDC_DIR)/$*.sdc, which gives their reasons."
VIEWS_LIB_NOTE = --note "Functional mode, $* with its parasitics and no derate." \
                 --note "Checks and arcs count from the $(VIEWS_ROOT_CLOCK) pin. Where an arc's early delay differs from its late one, it stands in a second group with an sdf_cond." \
                 --note "Figures of paths through the SRAMs rest on their typical-only view and are estimates." \
                 --drop "Early times stand in the groups with an sdf_cond."

.PHONY: views views-files views-check views-update
.PRECIOUS: $(VIEWS_RAW)/$(TOP)_%.sdc $(VIEWS_RAW)/$(TOP)_%.lib $(VIEWS_CHECKS)/%.written.slack

views:
	$(if $(VIEWS_LAYOUT),@$(VIEWS_MAKE) $(VIEWS_LAYOUT))
	@$(VIEWS_MAKE) views-files
	@$(VIEWS_MAKE) views-check

views-files: $(VIEWS_FILES) $(VIEWS_WORK)/pins.tsv $(foreach mode,$(VIEWS_MODES),$(VIEWS_CHECKS)/$(mode).written.slack)

# ---------------------------------------------------------------------------
# GDS, netlists and abstract
# ---------------------------------------------------------------------------
$(VIEWS_WORK)/$(TOP).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_RAW)/$(TOP).lef $(VIEWS_WORK)/$(TOP).v $(VIEWS_WORK)/$(TOP)_physical.v &: $(VIEWS_ODB) scripts/views/layout_views.tcl
	@mkdir -p $(VIEWS_WORK)
	$(call router_session,layout_views.tcl,VIEWS_ODB=$(VIEWS_ODB) VIEWS_PHYSICAL_CELLS="$(VIEWS_PHYSICAL_CELLS)" \
	  VIEWS_NETLIST=$(VIEWS_WORK)/$(TOP).v VIEWS_NETLIST_PHYSICAL=$(VIEWS_WORK)/$(TOP)_physical.v \
	  VIEWS_LEF=$(VIEWS_RAW)/$(TOP).lef,$(VIEWS_RAW)/layout_views.log)

$(VIEWS_WORK)/$(TOP).lef: $(VIEWS_RAW)/$(TOP).lef scripts/views/stamp.py
	$(call stamp,$@,hash,abstract of the routed block,scripts/views/layout_views.tcl,$(VIEWS_STAMP_SOURCE))

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# Sign-off's own file where it is newer than the layout, else an extraction
# with the same rules and cut resistances in OpenROAD, which gives the same
# file. The router's extractor gives short nets 20 to 40% more capacitance
# (run record extraction_01), so it is not used here.
$(VIEWS_WORK)/$(TOP)_%.spef: $(VIEWS_DEF) scripts/views/extract.tcl
	@mkdir -p $(VIEWS_RAW)
	@if [ -f $(VIEWS_SPEF_DIR)/$*.spef ] && [ $(VIEWS_SPEF_DIR)/$*.spef -nt $(VIEWS_DEF) ]; then \
	  echo "cp $(VIEWS_SPEF_DIR)/$*.spef $@"; cp $(VIEWS_SPEF_DIR)/$*.spef $@; \
	  echo "sign-off's $(VIEWS_SPEF_DIR)/$*.spef" > $(VIEWS_RAW)/$*.spef.source; \
	else \
	  echo "extracting $@ from $(VIEWS_DEF)"; \
	  VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_DEF=$(VIEWS_DEF) VIEWS_RC_RULES=$(call VIEWS_RC_RULES,$*) VIEWS_SPEF_OUT=$@ \
	    openroad -no_init -no_splash -threads 1 -exit scripts/views/extract.tcl > $(VIEWS_RAW)/$*.spef.log 2>&1 \
	    || { tail -5 $(VIEWS_RAW)/$*.spef.log; rm -f $@; exit 1; }; \
	  echo "extracted from $(VIEWS_DEF) with $(notdir $(call VIEWS_RC_RULES,$*))" > $(VIEWS_RAW)/$*.spef.source; \
	fi

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------
# Each mode is resolved on the layout at one corner and written without the
# machine's helper file or the mode's environment switch.
$(VIEWS_RAW)/$(TOP)_%.sdc $(VIEWS_CHECKS)/%.written.slack: $(VIEWS_ODB) $(VIEWS_SDC_DIR)/%.sdc \
    $(VIEWS_WORK)/$(TOP)_$(VIEWS_SDC_CORNER).spef scripts/views/constraints.tcl scripts/views/port_slack.tcl
	@mkdir -p $(VIEWS_CHECKS)
	$(call router_session,constraints.tcl,VIEWS_ODB=$(VIEWS_ODB) VIEWS_LIBS="$(call VIEWS_LIBS,$(VIEWS_SDC_CORNER))" \
	  VIEWS_SPEF=$(VIEWS_WORK)/$(TOP)_$(VIEWS_SDC_CORNER).spef VIEWS_MODE=$* VIEWS_SDC=$(VIEWS_SDC_DIR)/$*.sdc \
	  VIEWS_SDC_OUT=$(VIEWS_RAW)/$(TOP)_$*.sdc VIEWS_PORT_SLACK=$(VIEWS_CHECKS)/$*.written.slack,$(VIEWS_RAW)/$*.sdc.log)

$(VIEWS_WORK)/$(TOP)_%.sdc: $(VIEWS_RAW)/$(TOP)_%.sdc scripts/views/stamp.py
	$(call stamp,$@,hash,constraints of the $* mode,scripts/views/constraints.tcl,$(VIEWS_STAMP_SOURCE) $(VIEWS_SDC_DIR)/$*.sdc,$(VIEWS_SDC_NOTE))

# ---------------------------------------------------------------------------
# Timing models
# ---------------------------------------------------------------------------
# A model's constraints leave out the driving cells, which would add the
# port driver's delay to every arc.
$(VIEWS_RAW)/model.sdc: $(VIEWS_WORK)/$(TOP)_$(VIEWS_MODEL_MODE).sdc
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_RAW)/$(TOP)_%.lib: $(VIEWS_ODB) $(VIEWS_RAW)/model.sdc $(VIEWS_WORK)/$(TOP)_%.spef scripts/views/timing_model.tcl
	$(call router_session,timing_model.tcl,VIEWS_ODB=$(VIEWS_ODB) VIEWS_LIBS="$(call VIEWS_LIBS,$*)" \
	  VIEWS_SPEF=$(VIEWS_WORK)/$(TOP)_$*.spef VIEWS_MODEL_SDC=$(VIEWS_RAW)/model.sdc VIEWS_TOP=$(TOP) \
	  VIEWS_CORNER=$* VIEWS_ROOT_CLOCK=$(VIEWS_ROOT_CLOCK) VIEWS_FORWARDED_CLOCKS="$(VIEWS_FORWARDED_CLOCKS)" \
	  VIEWS_LIB_OUT=$@,$(VIEWS_RAW)/$*.lib.log)

$(VIEWS_WORK)/$(TOP)_%.lib: $(VIEWS_RAW)/$(TOP)_%.lib scripts/views/stamp.py
	$(call stamp,$@,c,timing model at $*,scripts/views/timing_model.tcl,$(VIEWS_STAMP_SOURCE),$(VIEWS_LIB_NOTE))

# ---------------------------------------------------------------------------
# Pin order
# ---------------------------------------------------------------------------
$(VIEWS_RAW)/pin_order.rst $(VIEWS_WORK)/pins.tsv &: $(VIEWS_DEF) scripts/views/pin_order.py
	@mkdir -p $(VIEWS_RAW)
	python3 scripts/views/pin_order.py $(VIEWS_DEF) $(VIEWS_RAW)/pin_order.rst $(VIEWS_WORK)/pins.tsv

$(VIEWS_WORK)/pin_order.rst: $(VIEWS_RAW)/pin_order.rst scripts/views/stamp.py
	$(call stamp,$@,rst,pin order of the routed layout,scripts/views/pin_order.py,$(VIEWS_DEF))

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
# Each mode's constraints are read into a fresh session on the netlist view
# and must give the same slack through every port as where they were
# written. The checks take the views as they are and remake nothing, so a
# missing view fails.
VIEWS_MODELS = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/$(TOP)_$(corner).lib)

views-check:
	@test -n "$(ROUTER)" || { echo "VIEWS ERROR: no router command (ROUTER)"; exit 1; }
	@mkdir -p $(VIEWS_CHECKS); status=0; \
	for view in $(VIEWS_SMALL) $(VIEWS_LARGE); do \
	  [ -s $(VIEWS_WORK)/$$view ] || { echo "FAIL $(VIEWS_WORK)/$$view is missing"; status=1; }; \
	done; \
	for mode in $(VIEWS_MODES); do \
	  sdc=$(VIEWS_WORK)/$(TOP)_$$mode.sdc; rm -f $(VIEWS_CHECKS)/$$mode.read.slack; \
	  if grep -n -E '^[[:space:]]*source[[:space:]]|::env|at_mean_arrival|mean_clock_arrival|clock_tree_built' $$sdc; then \
	    echo "FAIL $$sdc still needs the machine's helper or the environment"; status=1; fi; \
	  VIEWS_LEFS="$(VIEWS_LEFS)" VIEWS_LIBS="$(call VIEWS_LIBS,$(VIEWS_SDC_CORNER))" \
	    VIEWS_NETLIST_PHYSICAL=$(VIEWS_WORK)/$(TOP)_physical.v VIEWS_TOP=$(TOP) \
	    VIEWS_SPEF=$(VIEWS_WORK)/$(TOP)_$(VIEWS_SDC_CORNER).spef VIEWS_SDC_OUT=$$sdc \
	    VIEWS_PORT_SLACK=$(VIEWS_CHECKS)/$$mode.read.slack \
	    $(ROUTER) -threads 1 -exit scripts/views/check_constraints.tcl > $(VIEWS_CHECKS)/$$mode.read.log 2>&1 \
	    || echo "FAIL $$sdc does not read back: $$(grep -m1 -i error $(VIEWS_CHECKS)/$$mode.read.log)"; \
	  if [ -s $(VIEWS_CHECKS)/$$mode.written.slack ] && cmp -s $(VIEWS_CHECKS)/$$mode.written.slack $(VIEWS_CHECKS)/$$mode.read.slack; then \
	    echo "PASS $$sdc reads back with the same slack through all $$(wc -l < $(VIEWS_CHECKS)/$$mode.read.slack) ports"; \
	  else \
	    echo "FAIL $$sdc reads back with other port slack:"; \
	    diff $(VIEWS_CHECKS)/$$mode.written.slack $(VIEWS_CHECKS)/$$mode.read.slack 2>&1 | head -6; status=1; fi; \
	done; \
	physical=$$(grep -c -E '^ *($(VIEWS_PHYSICAL_REGEX)) ' $(VIEWS_WORK)/$(TOP).v); \
	kept=$$(grep -c -E '^ *($(VIEWS_PHYSICAL_REGEX)) ' $(VIEWS_WORK)/$(TOP)_physical.v); \
	if [ "$$physical" = 0 ] && [ "$$kept" -gt 0 ] 2>/dev/null; then \
	  echo "PASS netlists: $$kept physical-only cells in $(TOP)_physical.v, none in $(TOP).v"; \
	else echo "FAIL netlists: $$physical physical-only cells in $(TOP).v, $$kept in $(TOP)_physical.v"; status=1; fi; \
	if cmp -s $(VIEWS_GDS) $(VIEWS_WORK)/$(TOP).gds; then echo "PASS $(TOP).gds equals $(VIEWS_GDS)"; \
	else echo "FAIL $(TOP).gds differs from $(VIEWS_GDS)"; status=1; fi; \
	rm -f $(VIEWS_CHECKS)/views.rpt; \
	VIEWS_TOP=$(TOP) VIEWS_PINS=$(VIEWS_WORK)/pins.tsv VIEWS_TECH_LEF=$(TECH_LEF) VIEWS_LEF=$(VIEWS_WORK)/$(TOP).lef \
	  VIEWS_OBS_LAYERS="$(VIEWS_OBS_LAYERS)" VIEWS_MODELS="$(VIEWS_MODELS)" VIEWS_ROOT_CLOCK=$(VIEWS_ROOT_CLOCK) \
	  VIEWS_CHECK_REPORT=$(VIEWS_CHECKS)/views.rpt \
	  openroad -no_init -no_splash -threads 1 -exit scripts/views/check_views.tcl > $(VIEWS_CHECKS)/views.log 2>&1; \
	code=$$?; grep '^FAIL' $(VIEWS_CHECKS)/views.rpt 2>/dev/null | head -10; \
	verdict=$$(grep '^VIEWS CHECK' $(VIEWS_CHECKS)/views.rpt 2>/dev/null); \
	case "$$code:$$verdict" in \
	  "0:VIEWS CHECK PASS"*) echo "PASS abstract and timing models read back ($(VIEWS_CHECKS)/views.rpt)" ;; \
	  *) echo "FAIL abstract and timing models: $${verdict:-no verdict, exit $$code, see $(VIEWS_CHECKS)/views.log}"; status=1 ;; \
	esac; \
	(cd $(VIEWS_WORK) && sha256sum $(VIEWS_SMALL) $(VIEWS_LARGE) > checksums.txt) || status=1; \
	for view in $(VIEWS_SMALL); do \
	  if cmp -s $(VIEWS_WORK)/$$view $(VIEWS_OUT)/$$view; then echo "same      $(VIEWS_OUT)/$$view"; \
	  elif [ -f $(VIEWS_OUT)/$$view ]; then echo "differs   $(VIEWS_OUT)/$$view (make $(VIEWS_UPDATE))"; \
	  else echo "missing   $(VIEWS_OUT)/$$view (make $(VIEWS_UPDATE))"; fi; \
	done; \
	echo "VIEWS $$([ $$status -eq 0 ] && echo PASS || echo FAIL): $(VIEWS_WORK), checksums in $(VIEWS_WORK)/checksums.txt"; \
	exit $$status

# The small views are committed. Sign-off compares them with a fresh build.
views-update: views
	@mkdir -p $(VIEWS_OUT)
	cp $(addprefix $(VIEWS_WORK)/,$(VIEWS_SMALL)) $(VIEWS_OUT)/
