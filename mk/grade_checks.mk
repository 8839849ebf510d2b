# ============================================================================
# grade_checks.mk : own checks of the 937.5 MHz grade
# ============================================================================

# Targets here must not become the default goal of the Makefile that includes this file.
grade_checks_default_goal := $(.DEFAULT_GOAL)

# ----------------------------------------------------------------------------
# Settings of the checks inside the grade's make
# ----------------------------------------------------------------------------
# Release 1.3's values stand where the checks define them, and these take their place in the grade's make.
ifeq ($(SDC_DIR),constraints/$(GRADE))

# The period of the functional clock, in ns, from the grade's constraints (given there in ps)
GRADE_PERIOD_NS := $(shell awk '$$1 == "create_clock" && $$3 == "clk" { for (i = 4; i < NF; i++) \
    if ($$i == "-period") print $$(i + 1) / 1000 }' $(FUNC_SDC))
ifeq ($(GRADE_PERIOD_NS),)
$(error no create_clock -period for clk in $(FUNC_SDC))
endif

# The bench runs and the window cuts at the grade's period
override POWER_BENCH_OPTIONS = $(SIM_POWER_OPTIONS) +period_ns=$(GRADE_PERIOD_NS)
override POWER_WINDOW        = python3 tests/power/vcd_window.py --period-ns $(GRADE_PERIOD_NS)

endif

# ----------------------------------------------------------------------------
# Steps for make signoff
# ----------------------------------------------------------------------------
# Each step is release 1.3's target of the same name, run by make grade-NAME on the grade's build, its
# patched sources and constraints. The drop maps and the power report read the grade's own sign-off run,
# so they follow it.
GRADE_SIGNOFF_STEPS := $(addprefix grade-, \
    ir-maps ir-maps-fault layout-picture layout-picture-fault \
    check-floorplan-final check-spare-fault-final check-vt-final check-vt-fault \
    check-scan-shift-final check-scan-shift-fault check-reset4 check-reset4-fault \
    check-clock-zones-final check-clock-zones-fault power-report power-report-fault \
    hold-buffers hold-buffers-fault directed-runs directed-runs-fault \
    check-comparator-netlist check-comparator-netlist-fault check-comparator-faults \
    check-comparator-faults-fault check-comparator-rule check-comparator-rule-fault)

.DEFAULT_GOAL := $(grade_checks_default_goal)
