# ===========================================================================
# compact.mk : outline and pin source of the compact derivative
# ===========================================================================

# Outline 1.4:1 at 6.596 mm2, under the 6.6 mm2 goal. The core keeps the
# product's margins and ends at 784 rows (2151.52 um), the largest count
# under the goal. The north SRAM row stands 4.82 um below it, so that its
# top edge lies 0.8 um above a multiple of 6.9 um.
export DIE_AREA  = 0 0 3038.66 2170.56
export CORE_AREA = 19.32 19.04 3018.98 2151.52

# The placer's first pin pass, which the released pins replace
export SOUTH_CHANNEL = 162.82

# The product's pins, moved along their edges
export PINS_RELEASED_LEF = $(PROJECT_DIR)/views/release_2.2/weathervane_dmx.lef

export LAYOUT_TCL = $(FLOW_DIR)/layouts/compact.tcl
