# ===========================================================================
# spares.mk : spare clusters in the netlist, layout and report
# ===========================================================================

SPARE_WORK    ?= $(FLOW_WORK)/spares
SPARE_NETLIST  = build/flow/spares/$(TOP).v
SPARE_SITES    = $(SPARE_WORK)/spare_sites.tsv
SPARE_TABLE   := flow/register_density.tsv
SPARE_CELLS   := spare_*

# Register density of each layout. The product's table made the clusters
# of the netlist, and every other layout places those same clusters on a
# lattice of its own.
SPARE_LAYOUT_TABLE = $(if $(filter product,$(LAYOUT)),$(SPARE_TABLE),flow/layouts/$(LAYOUT)_density.tsv)

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
# The synthesized netlist with the clusters added. Sign-off, equivalence
# and the layout read this one.
build/flow/spares/$(TOP).v build/flow/spares/spare_sites.tsv &: $(SYNTH_NETLIST) $(SPARE_TABLE) flow/spare_cells.py
	@mkdir -p build/flow/spares
	python3 flow/spare_cells.py --netlist $(SYNTH_NETLIST) --table $(SPARE_TABLE) --lef $(SC_LEF) \
	  --out build/flow/spares/$(TOP).v --sites build/flow/spares/spare_sites.tsv

# The netlist's clusters on another layout's own lattice
build/flow_%/spares/spare_sites.tsv: $(SPARE_NETLIST) flow/layouts/%_density.tsv flow/spare_sites.py flow/spare_cells.py
	@mkdir -p $(@D)
	python3 flow/spare_sites.py --netlist $(SPARE_NETLIST) --table flow/layouts/$*_density.tsv --sites $@

EQUIV_NETLIST = $(SPARE_NETLIST)

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------
$(FLOW_WORK)/floorplan.sha256: $(SPARE_SITES) flow/spare_protect.tcl flow/spare_place.tcl
$(FLOW_WORK)/route.sha256: flow/spare_pins.tcl flow/spare_access.tcl flow/spare_release.tcl

# ---------------------------------------------------------------------------
# Register density
# ---------------------------------------------------------------------------
# The grid comes from the committed table, since registers have no place
# before global placement. The table is made again from a placed layout
# with make spare-density DENSITY_DEF=... and committed with the source
# that it names.
DENSITY_DEF    ?= $(PLACED_DEF)
DENSITY_SOURCE ?= $(DENSITY_DEF)
DENSITY_TABLE  ?= $(SPARE_LAYOUT_TABLE)

.PHONY: spare-density
spare-density:
	@test -f $(DENSITY_DEF) || { echo "spare-density: $(DENSITY_DEF) does not exist"; exit 1; }
	@mkdir -p $(SPARE_WORK)
	DENSITY_DEF=$(DENSITY_DEF) DENSITY_LEFS="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)" DENSITY_TABLE=$(DENSITY_TABLE) \
	DENSITY_SOURCE="$(DENSITY_SOURCE)" $(TIMING_SHELL) -exit -no_init -threads 1 scripts/register_density.tcl \
	  > $(SPARE_WORK)/density.log 2>&1 || { tail -5 $(SPARE_WORK)/density.log; exit 1; }
	@tail -1 $(SPARE_WORK)/density.log

# A new layout's first table holds its rows alone, from its SRAM places,
# since nothing is placed before the clusters are
LAYOUT_CORE = $(shell sed -n 's/^export CORE_AREA *= *//p' flow/layouts/$(LAYOUT).mk)

.PHONY: layout-rows
layout-rows:
	python3 flow/layout_rows.py --layout flow/layouts/$(LAYOUT).tcl --core $(LAYOUT_CORE) --table $(SPARE_LAYOUT_TABLE)

# ---------------------------------------------------------------------------
# Spare report
# ---------------------------------------------------------------------------
# Clusters by region, the reach of the clusters and of each kind from the
# registers, and the outputs with a free access point, on the final layout
# unless SPARE_DEF names another
SPARE_DEF    ?= $(FINAL_DEF)
SPARE_DIR    ?= $(SPARE_WORK)/report
SPARE_REPORT  = $(SPARE_DIR)/spare_report.rpt
SPARE_LOG     = $(SPARE_DIR)/spare_report.log

.PHONY: spare-report
spare-report:
	@mkdir -p $(SPARE_DIR)
	@rm -f $(SPARE_REPORT)
	@test -f $(SPARE_DEF) || { echo "SPARE REPORT ERROR: $(SPARE_DEF) does not exist"; exit 1; }
	@SPARE_DEF=$(SPARE_DEF) SPARE_LEFS="$(TECH_LEF) $(SC_LEF) $(SRAM_LEF)" SPARE_REPORT=$(SPARE_REPORT) \
	  $(TIMING_SHELL) -exit -no_init -threads 1 scripts/spare_report.tcl > $(SPARE_LOG) 2>&1; code=$$?; \
	  verdict=$$(grep -E '^SPARE REPORT (PASS|FAIL)' $(SPARE_REPORT) 2>/dev/null); \
	  if [ -n "$$verdict" ]; then cat $(SPARE_REPORT); \
	  else tail -5 $(SPARE_LOG); echo "SPARE REPORT ERROR: no verdict, exit $$code, see $(SPARE_LOG)"; fi; \
	  case "$$code:$$verdict" in \
	    "0:SPARE REPORT PASS"*) ;; \
	    *":SPARE REPORT FAIL"*) if [ -n "$$($(unlisted_misses) $(SPARE_REPORT))" ]; then exit 1; fi; \
	                            echo "SPARE REPORT FAIL, open in $(CHECK_PENDING)" ;; \
	    *) exit 1 ;; \
	  esac
