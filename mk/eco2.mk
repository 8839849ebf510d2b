# ============================================================================
# eco2.mk : metal-only ECO 2 on release 1.3
# ============================================================================

# Targets here must not become the default goal of the Makefile that includes this file.
eco2_default_goal := $(.DEFAULT_GOAL)

ECO2        := $(BUILD)/eco2
ECO2_SRC    := $(ECO2)/src
ECO2_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch eco/model.patch)
ECO2_RTL    := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))

.PHONY: eco2-sources

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The released RTL, bench and model stay as they are; the ECO's patches apply to a copy.
eco2-sources: $(ECO2_SRC)/patched

$(ECO2_SRC)/inputs.sha1: $(RTL_FILES) $(wildcard tb/*.sv tb/*.f tb/models/*.sv model/*.py) $(ECO2_PATCHES) FORCE
	@$(stamp)

$(ECO2_SRC)/patched: $(ECO2_SRC)/inputs.sha1
	@rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/model
	@mkdir -p $(ECO2_SRC) && cp -r rtl tb model $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	    echo "eco2: applying $$patch"; \
	    patch -p1 -s -N --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	@touch $@

.DEFAULT_GOAL := $(eco2_default_goal)
