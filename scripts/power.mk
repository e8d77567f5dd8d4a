# ===========================================================================
# power.mk : supply feed points of the final layout
# ===========================================================================

POWER_DEF     ?= $(FINAL_DEF)
POWER_SOURCES ?= signoff/power_sources.toml

# The sign-off configuration includes the generated file, which is
# committed and made again whenever the power grid changes
.PHONY: power-sources
power-sources: $(POWER_DEF) scripts/power_sources.py
	python3 scripts/power_sources.py $(POWER_DEF) $(POWER_SOURCES)
