# ============================================================================
# eco.mk : functional ECO 1 on the signed-off database
# ============================================================================

# Targets here must not become the default goal of the Makefile that includes this file.
eco_default_goal := $(.DEFAULT_GOAL)

ECO1         := $(BUILD)/eco1
ECO1_SRC     := $(ECO1)/src
ECO1_SYNTH   := $(ECO1)/synth
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))
ECO1_RTL     := $(addprefix $(ECO1_SRC)/,$(RTL_FILES))

.PHONY: eco1-src eco1-synth

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The release's RTL, bench and model are copied and patched in the build folder, so that the frozen
# sources and everything built from them stay as they are.
eco1-src: $(ECO1_SRC)/patched

$(ECO1)/src.sha1: $(RTL_FILES) $(wildcard tb/*.sv tb/*.f tb/models/*.sv) $(wildcard model/*.py) $(ECO1_PATCHES) FORCE
	@$(stamp)

$(ECO1_SRC)/patched: $(ECO1)/src.sha1
	@rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	@cp -r rtl tb model $(ECO1_SRC)/
	@for patch in $(ECO1_PATCHES); do \
	    echo "eco1: $$patch"; \
	    patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	@touch $@

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The same script as the release's, in a folder of its own. Its netlist is the reference of the ECO's
# equivalence checks and is never placed.
eco1-synth: $(ECO1_SYNTH)/$(DESIGN).v

$(ECO1_RTL): $(ECO1_SRC)/patched ;

$(ECO1_SYNTH)/inputs.sha1: $(ECO1_RTL) constraints/func.sdc tools/synth.tcl FORCE
	@$(stamp)

$(ECO1_SYNTH)/$(DESIGN).v: RTL_SNAPSHOT = $(addprefix $(ECO1_SYNTH)/rtl/,$(notdir $(RTL_FILES)))
$(ECO1_SYNTH)/$(DESIGN).v: $(ECO1_SYNTH)/inputs.sha1
	@rm -rf $(ECO1_SYNTH)/stages $(ECO1_SYNTH)/hints $(ECO1_SYNTH)/rtl
	@mkdir -p $(ECO1_SYNTH)/rtl && cp $(ECO1_RTL) $(ECO1_SYNTH)/rtl/
	@$(call synthesize,$(ECO1_SYNTH)/synth.log)

.DEFAULT_GOAL := $(eco_default_goal)
