# ===========================================================================
# product.mk : outline and pin source of the full outline
# ===========================================================================

# Outline 1.4:1, sized at 55% utilization from the placed area of run
# place_07. Core rows start at 7 rows (19.04 um) and end at 873 rows
# (2374.56 um), so that the top edges of the north and south SRAM rows lie
# within 0.2 um of 0.8 um above a multiple of 6.9 um. The core x edges are
# whole sites.
export DIE_AREA  = 0 0 3351.0 2393.6
export CORE_AREA = 19.32 19.04 3331.32 2374.56

# South channel between the south and middle SRAM rows, in um. It holds the
# slice of B8, the parser, the FIFO control and the transport port (under
# 0.1 mm2 of cells, 15% of the channel), and the pins of four SRAMs face it.
# The north channel takes the other 866.9 um for the lane, eight slices and
# the erasure locator (0.6 mm2 with one lane, 24%).
export SOUTH_CHANNEL = 238.98

# Release 3.0 keeps release 2.2's pins and pin order
export PINS_RELEASED_LEF = $(PROJECT_DIR)/views/release_2.2/weathervane_dmx.lef

export LAYOUT_TCL = $(FLOW_DIR)/layouts/product.tcl
