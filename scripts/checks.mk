# ===========================================================================
# checks.mk : scan shift, clock and exit timing checks of the layout
# ===========================================================================

CHECK_DIR     ?= build/checks
CHECK_CORNERS ?= ss_100C_1v60 ff_n40C_1v95
CHECK_MODES   ?= func shift
CHECK_PENDING ?= tb/pending

# ---------------------------------------------------------------------------
# Layout under check
# ---------------------------------------------------------------------------
# The latest stage that the flow has written, as DEF
CHECK_STAGE  ?= $(or $(basename $(notdir $(firstword $(wildcard $(addprefix $(RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb))))),no_layout)
CHECK_DEF    ?= $(FLOW_WORK)/$(CHECK_STAGE).def
CHECK_CHAINS ?= $(REPORTS)/scan_chains.tsv
CHECK_LEFS   ?= $(TECH_LEF) $(SC_LEF) $(SRAM_LEF)

# Keys of the misses in a report that the pending list does not hold
define unlisted_misses
awk -v pending=$(CHECK_PENDING) 'BEGIN { while ((getline line < pending) > 0) { split(line, field, " "); listed[field[1]] = 1 } } \
  /^MISS / && !($$2 in listed) { print $$2 }'
endef

# ---------------------------------------------------------------------------
# Scan shift simulation
# ---------------------------------------------------------------------------
SCAN_DIR     ?= $(CHECK_DIR)/scan_shift
SCAN_NETLIST ?= $(SCAN_DIR)/netlist.v
KIT_VERILOG  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_MODELS  := $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
                tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv

$(SCAN_DIR)/netlist.v: $(CHECK_DEF) scripts/scan_shift/netlist.tcl
	@mkdir -p $(@D)
	CHECK_LEFS="$(CHECK_LEFS)" CHECK_DEF=$(CHECK_DEF) SCAN_NETLIST=$@ \
	  $(TIMING_SHELL) -exit -no_init -threads 1 scripts/scan_shift/netlist.tcl > $@.log 2>&1 \
	  || { tail -5 $@.log; exit 1; }

# Event-driven simulation with the kit's unit delay on every flop, so that
# data moves only after all clock edges of a cycle. A zero-delay run lets
# data pass both lockup latches early. The simulator's command line,
# SCAN_SIMULATE, comes from the tools' make include.
scan-shift: $(SCAN_NETLIST) scripts/scan_shift/scan_shift_tb.sv $(SCAN_MODELS) $(CHECK_CHAINS)
	@test -n "$(SCAN_SIMULATE)" || { echo "SCAN SHIFT ERROR: no simulator command (SCAN_SIMULATE)"; exit 1; }
	@$(SCAN_SIMULATE) $(SCAN_MODELS) $(SCAN_NETLIST) scripts/scan_shift/scan_shift_tb.sv \
	  +chains=$(CHECK_CHAINS) > $(SCAN_DIR)/run.log 2>&1; code=$$?; \
	  sed -n '/^chain /,/^SCAN SHIFT/p' $(SCAN_DIR)/run.log; \
	  verdict=$$(grep -E '^SCAN SHIFT (PASS|FAIL)' $(SCAN_DIR)/run.log); \
	  verdict="$${verdict:-SCAN SHIFT ERROR: no verdict, exit $$code, see $(SCAN_DIR)/run.log}"; status=0; \
	  case "$$code:$$verdict" in \
	    "0:SCAN SHIFT PASS"*) ;; \
	    "1:SCAN SHIFT FAIL"*) if [ -n "$$($(unlisted_misses) $(SCAN_DIR)/run.log)" ]; then status=1; \
	                          else verdict="$$verdict, open in $(CHECK_PENDING)"; fi ;; \
	    *) status=1 ;; \
	  esac; \
	  echo "$$verdict ($(SCAN_NETLIST), $(CHECK_CHAINS))"; exit $$status

# ---------------------------------------------------------------------------
# Timing sessions
# ---------------------------------------------------------------------------
# A routed layout is read with the sign-off run's parasitics, an earlier
# one with wires estimated from placement.
CHECK_SPEF_DIR  ?= $(or $(SIGNOFF_OUT),build/signoff_full)/parasitics
CHECK_TREE      ?= $(if $(filter 3_place,$(CHECK_STAGE)),0,1)
CHECK_SDC_func  ?= constraints/func.sdc
CHECK_SDC_shift ?= constraints/shift.sdc
CHECK_CELL_LIB   = $(KIT_DIR)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib

# One session for a mode and corner, named MODE.CORNER.rpt. The command,
# TIMING_SHELL, comes from the tools' make include.
define timing_session
	@rm -f $@ $(@:.rpt=.status)
	@mkdir -p $(@D)
	@CHECK_DEF=$(CHECK_DEF) CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBS="$(call CHECK_CELL_LIB,$(2)) $(SRAM_LIB)" \
	  CHECK_SPEF=$(CHECK_SPEF_DIR)/$(2).spef CHECK_WIRE_RC=flow/wire_rc.tcl \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/sky130hd CHECK_SDC=$(CHECK_SDC_$(1)) CHECK_MODE=$(1) \
	  CHECK_CORNER=$(2) CHECK_TREE=$(CHECK_TREE) CHECK_WORK=$(@D) CHECK_REPORT=$@ \
	  $(TIMING_SHELL) -exit -no_init -threads 1 $(3) > $(@:.rpt=.log) 2>&1; echo $$? > $(@:.rpt=.status)
endef

# Every report in full, then one line each. A session fails on a miss that
# the pending list does not hold, and on an end without its verdict.
define timing_verdicts
	@status=0; summary=""; \
	for report in $(2); do \
	  code=$$(cat $${report%.rpt}.status 2>/dev/null); \
	  verdict=$$(grep "^$(1) " $$report 2>/dev/null | tail -1); \
	  if [ -n "$$verdict" ]; then cat $$report; echo; \
	  else verdict="$(1) ERROR: no verdict, exit $${code:-none}, see $${report%.rpt}.log"; tail -3 $${report%.rpt}.log; fi; \
	  case "$$code:$$verdict" in \
	    "0:$(1) PASS"*) ;; \
	    "1:$(1) FAIL"*) if [ -n "$$($(unlisted_misses) $$report)" ]; then status=1; \
	                    else verdict="$$verdict, open in $(CHECK_PENDING)"; fi ;; \
	    *) status=1 ;; \
	  esac; \
	  summary="$$summary$$verdict\n"; \
	done; printf "$$summary"; exit $$status
endef

session_mode   = $(word 1,$(subst ., ,$(1)))
session_corner = $(word 2,$(subst ., ,$(1)))
SESSIONS       = $(foreach mode,$(CHECK_MODES),$(addprefix $(mode).,$(CHECK_CORNERS)))

# ---------------------------------------------------------------------------
# Clock report
# ---------------------------------------------------------------------------
CLOCK_REPORTS = $(addprefix $(CHECK_DIR)/clock/,$(addsuffix .rpt,$(SESSIONS)))

$(CHECK_DIR)/clock/%.rpt: $(CHECK_DEF) FORCE
	$(call timing_session,$(call session_mode,$*),$(call session_corner,$*),scripts/clock_report.tcl)

clock-report: $(CLOCK_REPORTS)
	$(call timing_verdicts,CLOCK REPORT,$^)

# ---------------------------------------------------------------------------
# Clock budget
# ---------------------------------------------------------------------------
# Stages of the latest clk_core path at ss in both modes. A session that
# ends without its report fails.
CLOCK_BUDGETS = $(addprefix $(CHECK_DIR)/clock_budget/,$(addsuffix .ss_100C_1v60.rpt,$(CHECK_MODES)))

$(CHECK_DIR)/clock_budget/%.rpt: $(CHECK_DEF) FORCE
	$(call timing_session,$(call session_mode,$*),$(call session_corner,$*),scripts/clock_budget.tcl)

clock-budget: $(CLOCK_BUDGETS)
	@for report in $^; do \
	  if [ "$$(cat $${report%.rpt}.status)" != 0 ] || [ ! -s $$report ]; then \
	    echo "CLOCK BUDGET ERROR: see $${report%.rpt}.log"; tail -3 $${report%.rpt}.log; exit 1; fi; \
	  cat $$report; echo; \
	done

# ---------------------------------------------------------------------------
# Exit-criteria timing report
# ---------------------------------------------------------------------------
EXIT_REPORTS = $(addprefix $(CHECK_DIR)/exit/,$(addsuffix .rpt,$(SESSIONS)))

$(CHECK_DIR)/exit/%.rpt: $(CHECK_DEF) FORCE
	$(call timing_session,$(call session_mode,$*),$(call session_corner,$*),scripts/exit_timing.tcl)

exit-report: $(EXIT_REPORTS)
	$(call timing_verdicts,EXIT REPORT,$^)

# ---------------------------------------------------------------------------
# 120 MHz grade
# ---------------------------------------------------------------------------
# The same layout, parasitics and limits under the 120 MHz functional
# constraints, with reports of their own
CHECK_120 = $(MAKE) --no-print-directory CHECK_DIR=$(CHECK_DIR)_120 CHECK_SDC_func=constraints/func_120.sdc

clock-report-120:
	@$(CHECK_120) clock-report

exit-report-120:
	@$(CHECK_120) exit-report

.PHONY: scan-shift clock-report clock-budget exit-report clock-report-120 exit-report-120 FORCE
SIGNOFF_CHECKS += scan-shift clock-report exit-report clock-report-120 exit-report-120
