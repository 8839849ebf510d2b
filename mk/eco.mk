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

.PHONY: eco1-src eco1-synth eco1-layout eco1-gds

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

# ----------------------------------------------------------------------------
# Layout ECO on the signed-off database
# ----------------------------------------------------------------------------
# The base's final database is opened, patched, routed where touched and filled; the result stands in
# build/eco1/final beside its netlist, DEF and GDS.
ECO1_FINAL := $(ECO1)/final

eco1-layout: $(ECO1_FINAL)/$(DESIGN).def

$(ECO1_FINAL)/inputs.sha1: $(BUILD)/final/$(DESIGN).odb flow/setup.tcl flow/corners.tcl flow/eco1.tcl \
                           constraints/func.sdc FORCE
	@$(stamp)

$(ECO1_FINAL)/$(DESIGN).def: $(ECO1_FINAL)/inputs.sha1
	@export ECO_DIR=$(ECO1_FINAL); $(call layout,flow/eco1.tcl,$(ECO1_FINAL)/eco1.log)
	@$(call route_overflow,$(ECO1_FINAL)/eco1.log)
	@grep '^eco1:' $(ECO1_FINAL)/eco1.log

eco1-gds: $(ECO1_FINAL)/$(DESIGN).gds

$(ECO1_FINAL)/$(DESIGN).gds: $(ECO1_FINAL)/$(DESIGN).def flow/merge_gds.py
	@echo "gds: flow/merge_gds.py, log $(ECO1_FINAL)/merge_gds.log"
	@$(PYTHON_EXE) flow/merge_gds.py --def $< --top $(DESIGN) --tech $(KIT)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(KIT_GDS) --black-box 'fakeram*' \
	    --out $@ > $(ECO1_FINAL)/merge_gds.log 2>&1 || { tail -20 $(ECO1_FINAL)/merge_gds.log; exit 1; }
	@cat $(ECO1_FINAL)/merge_gds.log

# ----------------------------------------------------------------------------
# Equivalence of the routed netlists
# ----------------------------------------------------------------------------
# The ECO's routed netlist against the patched RTL, and the release's routed netlist against the
# release's RTL, both with the scan outputs taken off.
.PHONY: equiv-final equiv-eco1

equiv-final: $(BUILD)/final/$(DESIGN).def
	@export EQUIV_DB=$(BUILD)/final/$(DESIGN).odb EQUIV_NETLIST=$(BUILD)/final/$(DESIGN).equiv.v; \
	    $(call layout,flow/equiv_netlist.tcl,$(BUILD)/final/equiv_netlist.log)
	$(call equivalence,$(BUILD)/final/$(DESIGN).equiv.v,equiv_final)

# A copy of the ECO's netlist with fcu_err[0] inverted at its port must fail, with the checker's own
# verdict. The release's netlist against the patched RTL would fail too, but the search for that deep a
# difference ran past five minutes.
.PHONY: equiv-eco1-fault equiv-eco1-inverted
ECO1_FAULT_NETLIST := $(ECO1)/equiv_fault/$(DESIGN).v

equiv-eco1-inverted:
	$(call equivalence,$(ECO1_FAULT_NETLIST),equiv_eco1_fault,$(addprefix $(ECO1_SYNTH)/rtl/,$(notdir $(RTL_FILES))),$(ECO1_SYNTH)/hints)

equiv-eco1-fault: equiv-eco1
	@mkdir -p $(dir $(ECO1_FAULT_NETLIST))
	@awk '/^ *wire / && !declared { print " wire fcu_err_fault;"; declared = 1 } \
	    /\.Y\(fcu_err\[0\]\)\);/ { sub(/fcu_err\[0\]/, "fcu_err_fault"); found = 1 } \
	    /^endmodule/ && found { print " INVx1_ASAP7_75t_R fcu_err_fault_inverter (.A(fcu_err_fault), .Y(fcu_err[0]));" } \
	    { print }' $(ECO1_FINAL)/$(DESIGN).equiv.v > $(ECO1_FAULT_NETLIST)
	@grep -q fcu_err_fault_inverter $(ECO1_FAULT_NETLIST) || { echo "FAIL equiv-eco1-fault: no port driver found"; exit 1; }
	@if $(MAKE) --no-print-directory equiv-eco1-inverted > $(ECO1)/equiv_fault/check.log 2>&1; then \
	    echo "FAIL equiv-eco1-fault: the inverted netlist passed"; exit 1; \
	fi; \
	grep -m1 -o 'Verdict: NOT-EQUIVALENT[^:]*' $(BUILD)/equiv_eco1_fault/run.log \
	    && echo "PASS equiv-eco1-fault: the inverted netlist fails" \
	    || { echo "FAIL equiv-eco1-fault: the check stopped for another reason"; tail -5 $(ECO1)/equiv_fault/check.log; exit 1; }

equiv-eco1: $(ECO1_FINAL)/$(DESIGN).def $(ECO1_SYNTH)/$(DESIGN).v
	@export EQUIV_DB=$(ECO1_FINAL)/$(DESIGN).odb EQUIV_NETLIST=$(ECO1_FINAL)/$(DESIGN).equiv.v; \
	    $(call layout,flow/equiv_netlist.tcl,$(ECO1_FINAL)/equiv_netlist.log)
	$(call equivalence,$(ECO1_FINAL)/$(DESIGN).equiv.v,equiv_eco1,$(addprefix $(ECO1_SYNTH)/rtl/,$(notdir $(RTL_FILES))),$(ECO1_SYNTH)/hints)

# ----------------------------------------------------------------------------
# Hand-off views of the ECO
# ----------------------------------------------------------------------------
# The views' rules read build/final, so they run on a build folder of their own whose final stage is
# the ECO's. The models and constraints are committed in views/eco1, and the LEF must stay the release's,
# since pins and outline are frozen.
ECO1_VIEWS_BUILD := $(ECO1)/views_build
ECO1_VIEWS       := $(ECO1_VIEWS_BUILD)/views
ECO1_COMMITTED   := views/eco1

.PHONY: eco1-views eco1-views-commit

eco1-views: $(ECO1_FINAL)/$(DESIGN).gds
	@mkdir -p $(ECO1_VIEWS_BUILD) && ln -sfn ../final $(ECO1_VIEWS_BUILD)/final
	@$(MAKE) --no-print-directory views BUILD=$(ECO1_VIEWS_BUILD)

eco1-views-commit:
	@mkdir -p $(ECO1_COMMITTED)
	@cp $(addprefix $(ECO1_VIEWS)/$(DESIGN),$(VIEW_CORNERS:%=_%.lib) $(VIEW_MODES:%=_%.sdc)) $(ECO1_COMMITTED)/
	@echo "eco1-views-commit: models and constraints copied into $(ECO1_COMMITTED)/"

# ----------------------------------------------------------------------------
# Sign-off and own checks of the ECO's layout
# ----------------------------------------------------------------------------
ECO1_CONFIG := signoff/$(DESIGN)_eco1.toml
ECO1_OWN    := $(ECO1)/own

.PHONY: eco1-signoff-run eco1-check-floorplan eco1-check-vt eco1-check-scan-shift eco1-check-reset4 \
        eco1-check-clock-zones

eco1-signoff-run: eco1-synth
	signoff run $(ECO1_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS)

# The layout picture of the ECO marks its new cells. A pattern that matches no cell stops the script.
.PHONY: eco1-layout-picture

eco1-layout-picture:
	$(LAYOUT_PICTURE) --def $(ECO1_FINAL)/$(DESIGN).def --out doc/layout_eco1.png --mark '\.eco1_' --mark-label "ECO 1 cell"

eco1-check-floorplan:
	@mkdir -p $(ECO1_OWN)
	$(call floorplan_check,$(ECO1_FINAL)/$(DESIGN).def) > $(ECO1_OWN)/floorplan.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|NOTE)' $(ECO1_OWN)/floorplan.log || tail -20 $(ECO1_OWN)/floorplan.log; \
	    exit $$status

eco1-check-vt:
	python3 scripts/vt_mix.py $(ECO1_FINAL)/$(DESIGN).def

eco1-check-scan-shift:
	$(MAKE) --no-print-directory check-scan-shift SCAN_NETLIST=$(ECO1_FINAL)/$(DESIGN).v OWN=$(ECO1_OWN)

eco1-check-reset4:
	$(MAKE) --no-print-directory check-reset4 RTL_FILES="$(ECO1_RTL)" RESET4_NETLIST=$(ECO1_FINAL)/$(DESIGN).v \
	    OWN=$(ECO1_OWN)

eco1-check-clock-zones:
	$(MAKE) --no-print-directory check-clock-zones CLOCK_DB=$(ECO1_FINAL)/$(DESIGN).odb OWN=$(ECO1_OWN)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Design, bench, coverage and mutants of the patched RTL, beside the release's in ci-function.
.PHONY: ci-function-eco1

ci-function-eco1: eco1-src
	signoff run $(ECO1_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function-eco1

.DEFAULT_GOAL := $(eco_default_goal)
