# ===========================================================================
# masks.mk : mask list of the metal-only revision
# ===========================================================================

MASK_DIR      ?= build/masks
MASK_OLD      ?= $(FINAL_GDS)
MASK_OLD_DEF  ?= $(FINAL_DEF)
MASK_NEW      ?= build/metal/flow/weathervane_dmx.gds
MASK_REPORT   ?= $(MASK_DIR)/mask_list.rpt
MASK_REQUIRE  ?= mcon,met1
MASK_KEEP     ?= via3,met4,via4,met5
MASK_THREADS  ?= 4

# The DEF reader streams the soft placement blockages between the SRAMs on
# 14/0, which the kit's layer map does not name. They are compared like the
# front end and must not change.
MASK_NON_MASK ?= 14/0

# Comparison of two GDS files into a report. The GDS files are not
# prerequisites, so that a check never starts a layout stage, and a missing
# file fails the comparison.
define mask_list
	@mkdir -p $(dir $(3))
	@rm -f $(3)
	@klayout -b -r scripts/mask_list.py -rd old=$(abspath $(1)) -rd new=$(abspath $(2)) -rd top=$(TOP) \
	  -rd require=$(MASK_REQUIRE) -rd keep=$(MASK_KEEP) -rd non_mask=$(MASK_NON_MASK) -rd threads=$(MASK_THREADS) \
	  -rd report=$(abspath $(3)) > $(3:.rpt=.log) 2>&1; echo $$? > $(3:.rpt=.status)
endef

# ---------------------------------------------------------------------------
# Mask list
# ---------------------------------------------------------------------------
mask-list:
	$(call mask_list,$(MASK_OLD),$(MASK_NEW),$(MASK_REPORT))
	@cat $(MASK_REPORT) 2>/dev/null || tail -5 $(MASK_REPORT:.rpt=.log)
	@test "$$(cat $(MASK_REPORT:.rpt=.status))" = 0 && grep -q '^MASK LIST PASS' $(MASK_REPORT)

# ---------------------------------------------------------------------------
# Fault
# ---------------------------------------------------------------------------
# A spare cell of the old layout moved by 5 um, which the comparison must
# fail on with front-end layers listed
MASK_FAULT_DIR ?= $(MASK_DIR)/fault

mask-list-fault:
	@mkdir -p $(MASK_FAULT_DIR)
	klayout -b -r tests/faults/gds_fault.py -rd source=$(abspath $(MASK_OLD)) -rd target=$(abspath $(MASK_FAULT_DIR))/moved.gds \
	  -rd layout_def=$(abspath $(MASK_OLD_DEF)) -rd 'instance=spare_*' -rd shift=5
	$(call mask_list,$(MASK_OLD),$(MASK_FAULT_DIR)/moved.gds,$(MASK_FAULT_DIR)/mask_list.rpt)
	@verdict=$$(grep '^MASK LIST' $(MASK_FAULT_DIR)/mask_list.rpt 2>/dev/null); \
	  echo "$${verdict:-no verdict, see $(MASK_FAULT_DIR)/mask_list.log}"; \
	  case "$$(cat $(MASK_FAULT_DIR)/mask_list.status):$$verdict" in \
	    "1:MASK LIST FAIL:"*"front-end layers differ"*) echo "mask-list-fault: caught" ;; \
	    *) echo "mask-list-fault: not caught"; exit 1 ;; \
	  esac

.PHONY: mask-list mask-list-fault
