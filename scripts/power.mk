# ===========================================================================
# power.mk : supply feed points and workload power breakdown
# ===========================================================================

POWER_DEF     ?= $(FINAL_DEF)
POWER_SOURCES ?= signoff/power_sources$(LAYOUT_SUFFIX).toml

# The sign-off configuration includes the generated file, which is
# committed and made again whenever the power grid changes
.PHONY: power-sources
power-sources: $(POWER_DEF) scripts/power_sources.py
	python3 scripts/power_sources.py $(POWER_DEF) $(POWER_SOURCES)

# ---------------------------------------------------------------------------
# Workload power breakdown
# ---------------------------------------------------------------------------
# The workload power of the final layout by group, unit, gate domain and
# register group, from a sign-off run's parasitics and activity at tt. Its
# total must agree with that run's power_mw. POWER_GRADE selects the
# grade's limits file, whose [power] table holds the SRAM model.
CHECK_DIR      ?= build/checks
POWER_GRADE    ?= 108
POWER_CONFIG    = $(LAYOUT_CONFIG)$(if $(filter 120,$(POWER_GRADE)),_120)
POWER_LIMITS   ?= signoff/$(POWER_CONFIG).limits.toml
POWER_CORNER   := tt_025C_1v80
POWER_LAYOUT   ?= $(FINAL_DEF)
POWER_LEFS     ?= $(TECH_LEF) $(SC_LEF) $(SRAM_LEF)
POWER_LIBS     ?= $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(POWER_CORNER).lib $(SRAM_LIB)
POWER_SPEF     ?= $(SIGNOFF_OUT)/parasitics/$(POWER_CORNER).spef
POWER_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
POWER_PORTS    ?= $(SIGNOFF_OUT)/power/ports.sdc
POWER_SIGNOFF  ?= $(SIGNOFF_OUT)/report.json
POWER_SHARES   ?= $(POWER_SHARES_TSV)

# The standard cells' share of release 3.1 is held 15% below release 3.0's
# (51.176 and 56.863 mW, run record power_01), apart from the SRAMs'
# Liberty view and model, so that gating the SRAM clocks alone cannot meet
# the power goals
POWER_CELLS_MAX_108 := 43.5
POWER_CELLS_MAX_120 := 48.3
POWER_CELLS_MAX     ?= $(POWER_CELLS_MAX_$(POWER_GRADE))
POWER_DIR       = $(CHECK_DIR)/power

power-breakdown: $(SRAM_LIB) $(SRAM_LEF)
	@rm -rf $(POWER_DIR)/session
	@mkdir -p $(POWER_DIR)/session
	@POWER_WORK=$(POWER_DIR)/session POWER_DEF=$(POWER_LAYOUT) POWER_LEFS="$(POWER_LEFS)" \
	  POWER_LIBS="$(POWER_LIBS)" POWER_SPEF=$(POWER_SPEF) POWER_PORTS=$(POWER_PORTS) \
	  POWER_ACTIVITY=$(POWER_ACTIVITY) \
	  $(TIMING_SHELL) -exit -no_init -threads 1 scripts/power_breakdown.tcl > $(POWER_DIR)/session.log 2>&1; \
	  echo $$? > $(POWER_DIR)/session.status
	@python3 scripts/power_breakdown.py --session $(POWER_DIR)/session \
	  --session-status $(POWER_DIR)/session.status --session-log $(POWER_DIR)/session.log \
	  --layout $(POWER_LAYOUT) --layout-sum $(dir $(POWER_SPEF))def.sha256 --parasitics $(POWER_SPEF) \
	  --activity $(POWER_ACTIVITY) --signoff-report $(POWER_SIGNOFF) --config $(POWER_CONFIG) \
	  --limits $(POWER_LIMITS) --corner $(POWER_CORNER) $(if $(POWER_SHARES),--shares $(POWER_SHARES)) \
	  --cells-max $(POWER_CELLS_MAX) \
	  --report $(POWER_DIR)/breakdown.rpt --groups $(POWER_DIR)/groups.tsv \
	  --registers $(POWER_DIR)/register_groups.tsv

# The 120 MHz grade reads its own release run and limits
power-breakdown-120:
	@$(MAKE) --no-print-directory CHECK_DIR=$(CHECK_DIR)_120 SIGNOFF_OUT=$(SIGNOFF_OUT_120) \
	  POWER_GRADE=120 POWER_SHARES=$(POWER_SHARES) power-breakdown

.PHONY: power-breakdown power-breakdown-120
# The load shares of the RTL's workload run join the breakdown's register
# groups, so they are measured first
SIGNOFF_CHECKS += power-shares power-breakdown power-breakdown-120
