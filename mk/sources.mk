# ============================================================================
# sources.mk : patched copies of the released RTL, bench and model
# ============================================================================

# Targets here must not become the default goal of the Makefile that includes this file.
sources_default_goal := $(.DEFAULT_GOAL)

# ----------------------------------------------------------------------------
# Release 1.4's function
# ----------------------------------------------------------------------------
# rtl/, tb/ and model/ stay as released. ECO 2's patches apply to a copy, which the 937.5 MHz grade and the
# compact derivative are built from.
ECO2         := $(BUILD)/eco2
ECO2_SRC     := $(ECO2)/src
ECO2_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch eco/model.patch)
ECO2_RTL     := $(addprefix $(ECO2_SRC)/,$(RELEASED_RTL))
RELEASED_SOURCES := $(RELEASED_RTL) $(wildcard tb/*.sv tb/*.f tb/models/*.sv model/*.py)
RELEASED_BENCH   := $(sort $(shell sed -n '/^tb/p' tb/l1d_tb.f) tb/l1d_tb_directed.sv)

.PHONY: eco2-sources

eco2-sources: $(ECO2_SRC)/patched

$(ECO2_SRC)/inputs.sha1: $(RELEASED_SOURCES) $(ECO2_PATCHES) FORCE
	@$(stamp)

$(ECO2_SRC)/patched: $(ECO2_SRC)/inputs.sha1
	@rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $(ECO2_SRC)/model
	@mkdir -p $(ECO2_SRC) && cp -r rtl tb model $(ECO2_SRC)/
	@for patch in $(ECO2_PATCHES); do \
	    echo "eco2: applying $$patch"; \
	    patch -p1 -s -N --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || exit 1; \
	done
	@touch $@

# Make knows the patched files only through the rule above.
$(ECO2_RTL) $(addprefix $(ECO2_SRC)/,$(RELEASED_BENCH)): $(ECO2_SRC)/patched ;

# The directed runs of release 1.4's bench
ECO2_DIRECTED_RUNS := reset3 store_burst write_then_error error_then_write

# ----------------------------------------------------------------------------
# Release 1.7
# ----------------------------------------------------------------------------
# The forward-progress patches apply on top of ECO 2's. The copy is a makefile of its own, so that make
# brings it up to date before it reads the rest: the bench's file lists are read from it when make starts.
PROGRESS_PATCHES := $(ECO2_PATCHES) eco/progress_rtl.patch eco/progress_tb.patch
PROGRESS_RTL     := $(addprefix $(PROGRESS_SRC)/,$(RELEASED_RTL))

$(PROGRESS_SRC)/inputs.sha1: $(RELEASED_SOURCES) $(PROGRESS_PATCHES) FORCE
	@$(stamp)

$(PROGRESS_SRC)/patched.mk: $(PROGRESS_SRC)/inputs.sha1
	@rm -rf $(PROGRESS_SRC)/rtl $(PROGRESS_SRC)/tb $(PROGRESS_SRC)/model
	@mkdir -p $(PROGRESS_SRC) && cp -r rtl tb model $(PROGRESS_SRC)/
	@for patch in $(PROGRESS_PATCHES); do \
	    echo "sources: applying $$patch"; \
	    patch -p1 -s -N --no-backup-if-mismatch -d $(PROGRESS_SRC) < $$patch || exit 1; \
	done
	@echo "# Written by make from $(PROGRESS_PATCHES)" > $@

include $(PROGRESS_SRC)/patched.mk

$(PROGRESS_RTL) $(addprefix $(PROGRESS_SRC)/,$(RELEASED_BENCH)): $(PROGRESS_SRC)/patched.mk ;

# The directed runs of release 1.7's bench: release 1.4's, and six forward-progress runs, each against
# younger traffic
PROGRESS_DIRECTED_RUNS := $(ECO2_DIRECTED_RUNS) parked_miss side_order store_behind_fills ar_order \
                          install_order scrub_order

.DEFAULT_GOAL := $(sources_default_goal)
