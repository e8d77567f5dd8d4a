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
