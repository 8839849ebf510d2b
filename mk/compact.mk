# ============================================================================
# compact.mk : the compact derivative in a build folder of its own
# ============================================================================

# Targets here must not become the default goal of the Makefile that includes this file.
compact_default_goal := $(.DEFAULT_GOAL)

# Each target compact-NAME runs target NAME of this Makefile with the derivative's build folder, outline,
# patched sources and settings. Its constraints are release 1.3's.
COMPACT        := compact
COMPACT_BUILD  := $(BUILD)/$(COMPACT)
COMPACT_CONFIG := signoff/laiwu_l1d_$(COMPACT).toml
COMPACT_VARS    = BUILD=$(COMPACT_BUILD) GRADE_TCL=flow/$(COMPACT).tcl LAYOUT_FILE=flow/layout_$(COMPACT).cfg \
                  RTL_FILES="$(PROGRESS_RTL)" VIEW_COMMITTED=views/$(COMPACT) SIGNOFF_CONFIG=$(COMPACT_CONFIG) \
                  DOC_PREFIX=doc/$(COMPACT)/

.PHONY: compact-sources

compact-sources: $(PROGRESS_SRC)/patched.mk

compact-%: compact-sources
	@$(MAKE) --no-print-directory $(COMPACT_VARS) $*

.DEFAULT_GOAL := $(compact_default_goal)
