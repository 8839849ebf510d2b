# ============================================================================
# compact_checks.mk : own checks of the compact derivative
# ============================================================================

# Targets here must not become the default goal of the Makefile that includes this file.
compact_checks_default_goal := $(.DEFAULT_GOAL)

# ----------------------------------------------------------------------------
# Settings of the checks inside the derivative's make
# ----------------------------------------------------------------------------
# Release 1.3's values stand where the checks define them, and these take their place in the derivative's
# make. Its bumps differ from release 1.3's, so it has a feed-point file of its own.
ifeq ($(LAYOUT_FILE),flow/layout_$(COMPACT).cfg)

override SOURCES = signoff/$(DESIGN)_$(COMPACT).sources.toml

endif

# The feed points and the scan faults on the final layout, where the derivative's make signoff has no CI
# database
.PHONY: check-power-sources-final check-scan-fault-final

check-power-sources-final:
	$(MAKE) --no-print-directory check-power-sources CI_DEF=$(BUILD)/final/$(DESIGN).def CHECKS=$(CHECKS)/sources_final

check-scan-fault-final:
	$(MAKE) --no-print-directory check-scan-fault CI_DEF=$(BUILD)/final/$(DESIGN).def CHECKS=$(CHECKS)/scan_final

# ----------------------------------------------------------------------------
# Steps for make signoff
# ----------------------------------------------------------------------------
# Each step is release 1.3's target of the same name, run by make compact-NAME on the derivative's build,
# outline and patched sources.
COMPACT_SIGNOFF_STEPS := $(addprefix compact-, \
    ir-maps ir-maps-fault layout-picture layout-picture-fault \
    check-floorplan-final check-floorplan-fault check-spare-fault-final check-scan-fault-final \
    check-power-sources-final check-vt-final check-vt-fault \
    check-scan-shift-final check-scan-shift-fault check-reset4 check-reset4-fault \
    check-clock-zones-final check-clock-zones-fault power-report power-report-fault \
    hold-buffers hold-buffers-fault directed-runs directed-runs-fault \
    check-comparator-netlist check-comparator-netlist-fault check-comparator-faults \
    check-comparator-faults-fault check-comparator-rule check-comparator-rule-fault)

.DEFAULT_GOAL := $(compact_checks_default_goal)
