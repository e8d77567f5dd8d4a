# ===========================================================================
# config.mk : layout flow settings for weathervane_dmx
# ===========================================================================

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
VIEWS_DIR   := $(PROJECT_DIR)/build/flow/views
KIT_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM        := sky130_sram_2kbyte_1rw1r_32x512_8

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
export DESIGN_NAME     = weathervane_dmx
export DESIGN_NICKNAME = weathervane_dmx
export PLATFORM        = sky130hd
export FLOW_DIR        = $(PROJECT_DIR)/flow
export SDC_FILE        = $(FLOW_DIR)/repair.sdc
export FLOW_SDC        = $(SDC_FILE)

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------
# The SRAM views are run-time copies: the Liberty without its 0.04 ns pin
# slew limit, which no cell meets, and the LEF with antenna gate areas.
export ADDITIONAL_LEFS = $(VIEWS_DIR)/$(SRAM).lef
export ADDITIONAL_LIBS = $(VIEWS_DIR)/$(SRAM).lib
export ADDITIONAL_GDS  = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(VIEWS_DIR)/$(SRAM).lib
export FAST_LIB_FILES = $(KIT_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(VIEWS_DIR)/$(SRAM).lib
export RCX_RULES      = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/wire_rc.tcl

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
# Outline, SRAM places, fences, trunk channels and pin source of the
# layout that FLOW_LAYOUT names
FLOW_LAYOUT ?= product
include $(FLOW_DIR)/layouts/$(FLOW_LAYOUT).mk

# Keep-outs around the SRAMs come from the tap step, which stops rows 10 um
# short of them, so the macro placer adds no blockage of its own.
export MACRO_PLACE_HALO = 0 0

export FOOTPRINT_TCL        = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL          = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL              = $(FLOW_DIR)/pdn.tcl

# Spare clusters come with the netlist. They are protected from the first
# step on and fixed at their sites once rows and taps stand, before global
# placement.
export PRE_FLOORPLAN_TCL    = $(FLOW_DIR)/spare_protect.tcl
export POST_TAPCELL_TCL     = $(FLOW_DIR)/spare_place.tcl
export SPARE_SITES          = $(WORK_HOME)/spares/spare_sites.tsv

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
export PLACE_DENSITY         = 0.55
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_RESIZE_TCL        = $(FLOW_DIR)/release_fences.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/padding.tcl

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The trunk script builds the clk_core trunk and taps and passes the tap
# nets to the tree builder, which builds below them alone.
export PRE_CTS_TCL            = $(FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 0.15

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met5
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl

# The tree padding is trimmed on extracted wires after detailed routing,
# with sign-off's rules files. The platform's settings replace RCX_RULES,
# so the trim has names of its own.
export POST_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/clock_trim.tcl
export CLOCK_TRIM_RULES_SLOW  = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
export CLOCK_TRIM_RULES_FAST  = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre

# Spare outputs have no net, so the router may cover them. Keep-outs hold
# one access point of each free through detailed routing and the trim, and
# go before fill.
export PRE_DETAIL_ROUTE_TCL  = $(FLOW_DIR)/spare_access.tcl
export PRE_FILLCELL_TCL      = $(FLOW_DIR)/spare_release.tcl

# Antenna repair after global routing runs in the hook above, with a ratio
# margin, in place of the stage's own.
export SKIP_ANTENNA_REPAIR   = 1
