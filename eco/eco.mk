# ===========================================================================
# eco.mk : patched sources of the release 2.1 functional ECO
# ===========================================================================

# Release 2.0's sources stay as they are, so that make still rebuilds its
# layout. The change is kept as patches, applied here to a copy.
ECO_DIR       ?= build/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_PATCHES   := eco/new_setup_rtl.patch eco/new_setup_model.patch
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
# The start is release 2.0's routed layout as make rebuilds it, recognised
# by the checksum of its final DEF.
ECO_FLOW      := $(ECO_DIR)/flow
ECO_START_DEF := $(FINAL_DEF)
ECO_START_ODB := $(RESULTS)/6_final.odb
ECO_START_SHA := ea1b021eeb7304d6867995645b7d00255e1c104de814d19065c0e790ee9643cf
ECO_NETLIST   := $(ECO_DIR)/synth/$(TOP).v
ECO_EDITS     := $(ECO_FLOW)/e1_edits.tcl
ECO_CHANGED   := $(ECO_FLOW)/e1_changed.txt

$(ECO_FLOW)/start.checked: $(ECO_START_DEF)
	@mkdir -p $(@D)
	@sha256sum $< | cut -d' ' -f1 > $@.new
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
# Spare cells
# ---------------------------------------------------------------------------
# Clusters, their regions and the farthest register from each kind of
# spare, on the ECO layout unless SPARE_DEF names another
SPARE_DEF    ?= $(ECO_DIR)/flow/6_eco.def
SPARE_DIR    ?= $(ECO_DIR)/spares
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
	  case "$$code:$$verdict" in "0:SPARE REPORT PASS"*) ;; *) exit 1 ;; esac
