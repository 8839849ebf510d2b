# ============================================================================
# grade.mk : the 937.5 MHz grade in a build folder of its own
# ============================================================================

# Targets here must not become the default goal of the Makefile that includes this file.
grade_default_goal := $(.DEFAULT_GOAL)

# Each target grade-NAME runs target NAME of this Makefile with the grade's build folder, constraints,
# patched sources and settings, so that release 1.3's build is left as it is.
GRADE        := 937
GRADE_BUILD  := $(BUILD)/$(GRADE)
GRADE_CONFIG := signoff/laiwu_l1d_$(GRADE).toml
GRADE_VARS    = BUILD=$(GRADE_BUILD) SDC_DIR=constraints/$(GRADE) GRADE_TCL=flow/grade_$(GRADE).tcl \
                SYNTH_VT_PLAN=tools/synth_vt_$(GRADE).tcl RTL_FILES="$(PROGRESS_RTL)" VIEW_COMMITTED=views/$(GRADE) \
                SIGNOFF_CONFIG=$(GRADE_CONFIG) DOC_PREFIX=doc/$(GRADE)/

.PHONY: grade-sources

grade-sources: $(PROGRESS_SRC)/patched.mk

# The patched sources come from the parent build, once.
grade-%: grade-sources
	@$(MAKE) --no-print-directory $(GRADE_VARS) $*

.DEFAULT_GOAL := $(grade_default_goal)
