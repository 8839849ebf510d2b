# ============================================================================
# checks.mk : sign-off runs, own checks and the CI sequence
# ============================================================================

# Targets here must not become the default goal of the Makefile that includes this file.
checks_default_goal := $(.DEFAULT_GOAL)

SIGNOFF_CONFIG := signoff/$(DESIGN).toml
# The sign-off command writes its reports under build/signoff/NAME, whatever the build folder.
SIGNOFF_DIR    := build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))
CHECKS         := $(BUILD)/checks
CI_DEF         := $(BUILD)/ci/$(DESIGN).def
SWAP_DEF       := $(BUILD)/swap/$(DESIGN).def
SOURCES        := signoff/$(DESIGN).sources.toml
ODB_PYTHON     := openroad -python -exit -no_splash
VIEWS          := --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
# ECO 2's scratch route holds its new branches to M2 to M5 on purpose; it sets no layer of the base flow.
FLOW_SETTINGS  := $(sort $(filter-out flow/eco2_%,$(wildcard flow/*.tcl) $(wildcard flow/*.mk)))

# The own checks read the bench and models from the tree that holds the configuration's RTL: the patched
# copies of build/progress/src, from which release 1.7, the grade and the derivative are built.
SOURCE_ROOT    := $(patsubst %rtl/,%,$(dir $(firstword $(RTL_FILES))))
RTL_DIR        := $(SOURCE_ROOT)rtl
TB_DIR         := $(SOURCE_ROOT)tb
TB_FILES       := $(addprefix $(SOURCE_ROOT),$(shell sed -n '/^tb/p' tb/l1d_tb.f))

.PHONY: signoff-validate ci-function ci-early check-floorplan check-floorplan-fault check-floorplan-pending-fault \
        check-scan-fault check-spare-fault \
        check-vt check-vt-fault power-sources check-power-sources ci

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
signoff-validate:
	signoff validate $(SIGNOFF_CONFIG)

ci-function: signoff-validate
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci-function

ci-early:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(CI_DEF)

# ----------------------------------------------------------------------------
# Floorplan and scan
# ----------------------------------------------------------------------------
# Every DEF after global placement must hold the spare islands, so those runs pass --spares as the second
# argument. The scan swap DEF comes before the spare stage.
# Items that miss and stand in signoff/pending under CONFIG.check_floorplan.ITEM are printed as pending.
CONFIG_NAME     = $(basename $(notdir $(SIGNOFF_CONFIG)))
floorplan_check = $(ODB_PYTHON) scripts/check_floorplan.py --def $(1) --floorplan-def $(SWAP_DEF) $(VIEWS) \
    --settings $(FLOW_SETTINGS) --chains $(LAYOUT_ARG) --pending signoff/pending --config $(CONFIG_NAME) $(2)

check-floorplan:
	mkdir -p $(CHECKS)
	$(call floorplan_check,$(CI_DEF),--spares) > $(CHECKS)/floorplan.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|NOTE|PENDING)' $(CHECKS)/floorplan.log || tail -20 $(CHECKS)/floorplan.log; exit $$status

# Planted in the floorplan after the scan swap, where these items do not hang on placement: a cell in
# the notch, a master core pin on the east edge and an open M3 over the notch must each turn a passing
# item into a failing one.
FLOORPLAN_FAULTS := notch/cells pins/mst notch/routing_blockages

# A layout file adds its own: a checker fence box 33 um from the master fence, a VDD bump pin taken out and
# a check macro moved into the band along x = W/2 and the pin room below the notch edge.
ifneq ($(LAYOUT_FILE),)
FLOORPLAN_FAULTS += fence/separation_plan bumps/count macros/band macros/notch_pins
endif

check-floorplan-fault:
	mkdir -p $(CHECKS)
	$(ODB_PYTHON) scripts/plant_floorplan_fault.py --def $(SWAP_DEF) $(VIEWS) --out $(CHECKS)/floorplan_fault.def $(LAYOUT_ARG) \
	    > $(CHECKS)/floorplan_fault_plant.log 2>&1 || { tail -20 $(CHECKS)/floorplan_fault_plant.log; exit 1; }
	-$(call floorplan_check,$(SWAP_DEF)) > $(CHECKS)/floorplan_clean.log 2>&1
	! $(call floorplan_check,$(CHECKS)/floorplan_fault.def) > $(CHECKS)/floorplan_fault.log 2>&1
	for item in $(FLOORPLAN_FAULTS); do \
	    grep "^PASS $$item:" $(CHECKS)/floorplan_clean.log && grep "^FAIL $$item:" $(CHECKS)/floorplan_fault.log || exit 1; \
	done

# With an empty pending list, every item that the pending list holds open must fail.
check-floorplan-pending-fault:
	mkdir -p $(CHECKS) && : > $(CHECKS)/no_pending
	-$(call floorplan_check,$(CI_DEF),--spares) > $(CHECKS)/floorplan_pending.log 2>&1
	-$(call floorplan_check,$(CI_DEF),--spares --pending $(CHECKS)/no_pending) > $(CHECKS)/floorplan_no_pending.log 2>&1
	@items=$$(sed -n 's/^PENDING \([^:]*\):.*/\1/p' $(CHECKS)/floorplan_pending.log); \
	for item in $$items; do \
	    grep "^FAIL $$item:" $(CHECKS)/floorplan_no_pending.log || { echo "FAIL $@: $$item passes without its row"; exit 1; }; \
	done; \
	grep -q "^FAIL check_floorplan:" $(CHECKS)/floorplan_no_pending.log || test -z "$$items" || exit 1; \
	echo "PASS $@: $$(echo $$items | wc -w) pending items fail without the pending list"

# A flop cut from scan_en and a chain cut at one flop's scan input must fail on the stitched layout.
SCAN_FAULTS := scan/enable scan/stitched

check-scan-fault:
	mkdir -p $(CHECKS)
	$(ODB_PYTHON) scripts/plant_floorplan_fault.py --scan --def $(CI_DEF) $(VIEWS) --out $(CHECKS)/scan_fault.def $(LAYOUT_ARG) \
	    > $(CHECKS)/scan_fault_plant.log 2>&1 || { tail -20 $(CHECKS)/scan_fault_plant.log; exit 1; }
	-$(call floorplan_check,$(CI_DEF),--spares) > $(CHECKS)/scan_clean.log 2>&1
	! $(call floorplan_check,$(CHECKS)/scan_fault.def,--spares) > $(CHECKS)/scan_fault.log 2>&1
	for item in $(SCAN_FAULTS); do \
	    grep "^PASS $$item:" $(CHECKS)/scan_clean.log && grep "^FAIL $$item:" $(CHECKS)/scan_fault.log || exit 1; \
	done

# Each spare fault gets a DEF of its own, so that one cannot hide another: a gate taken out of an
# island, a spare input moved to the next island's tie net, a spare cell taken out of its fence group and
# an island moved 40 um along its rows, and every island's cells swapped for their largest drive, whose area
# takes the spares over their share of the utilization.
SPARE_FAULTS := gate tie group island
SPARE_ITEMS  := gate:spare/masters gate:spare/islands tie:spare/ties group:spare/groups island:spare/reach_master \
                wide:utilization/spares
SPARE_WIDE   := s/ INVx2_/ INVx13_/;s/ NAND2x1_/ NAND2x2_/;s/ NOR2x1_/ NOR2x2_/;s/ BUFx4_/ BUFx16f_/; \
                s/ AND2x2_/ AND2x6_/;s/ OR2x2_/ OR2x6_/;s/ XOR2xp5_/ XOR2x2_/;s/ SDFHx1_/ SDFHx4_/

# A layout file's data channels hold corner islands. Those of one channel taken out must fail the corner's reach.
ifneq ($(LAYOUT_FILE),)
SPARE_FAULTS += channel
SPARE_ITEMS  += channel:spare/reach_corner
endif

check-spare-fault:
	mkdir -p $(CHECKS)
	-$(call floorplan_check,$(CI_DEF),--spares) > $(CHECKS)/spare_clean.log 2>&1
	for fault in $(SPARE_FAULTS); do \
	    $(ODB_PYTHON) scripts/plant_floorplan_fault.py --spare $$fault --def $(CI_DEF) $(VIEWS) $(LAYOUT_ARG) \
	        --out $(CHECKS)/spare_$$fault.def > $(CHECKS)/spare_$${fault}_plant.log 2>&1 \
	        || { tail -20 $(CHECKS)/spare_$${fault}_plant.log; exit 1; }; \
	    ! $(call floorplan_check,$(CHECKS)/spare_$$fault.def,--spares) > $(CHECKS)/spare_$$fault.log 2>&1 || exit 1; \
	done
	sed -E '/^ *- spare_/{$(SPARE_WIDE)}' $(CI_DEF) > $(CHECKS)/spare_wide.def
	! $(call floorplan_check,$(CHECKS)/spare_wide.def,--spares) > $(CHECKS)/spare_wide.log 2>&1
	for pair in $(SPARE_ITEMS); do \
	    grep "^PASS $${pair#*:}:" $(CHECKS)/spare_clean.log && grep "^FAIL $${pair#*:}:" $(CHECKS)/spare_$${pair%%:*}.log || exit 1; \
	done

# ----------------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------------
check-vt:
	python3 scripts/vt_mix.py $(CI_DEF)

# The synthesized netlist passes, and the same netlist with every RVT and LVT cell made SLVT must fail.
check-vt-fault:
	mkdir -p $(CHECKS)
	python3 scripts/vt_mix.py $(BUILD)/synth/$(DESIGN).v
	sed -E 's/_ASAP7_75t_(R|L)\b/_ASAP7_75t_SL/g' $(BUILD)/synth/$(DESIGN).v > $(CHECKS)/vt_fault.v
	! python3 scripts/vt_mix.py $(CHECKS)/vt_fault.v > $(CHECKS)/vt_fault.log 2>&1
	grep '^FAIL vt_mix' $(CHECKS)/vt_fault.log

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------
# The committed sources follow the grid and the outline, so CI writes them again and compares.
power-sources:
	$(ODB_PYTHON) scripts/power_sources.py --def $(CI_DEF) $(VIEWS) --out $(SOURCES) $(LAYOUT_ARG)

check-power-sources:
	mkdir -p $(CHECKS)
	$(ODB_PYTHON) scripts/power_sources.py --def $(CI_DEF) $(VIEWS) --out $(CHECKS)/$(notdir $(SOURCES)) $(LAYOUT_ARG) \
	    > $(CHECKS)/power_sources.log 2>&1; status=$$?; grep -v '^\[' $(CHECKS)/power_sources.log; exit $$status
	diff $(SOURCES) $(CHECKS)/$(notdir $(SOURCES))

# ----------------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------------
# Every step runs, so that one failure does not hide the next. A step that needs an earlier one's
# output fails with it. The 937.5 MHz grade is taken through global placement with its own constraints, and
# the compact derivative with its own outline, whose floorplan, feed points and floorplan faults are checked.
# The steps run in three sequences side by side, so that CI takes about the time of the longest: the function
# checks, release 1.7's flow and checks, and the directed runs with the grade and the derivative.
CI_FUNCTION_STEPS := ci-function
CI_BASE_STEPS     := ci-flow equiv ci-early check-floorplan check-floorplan-fault check-floorplan-pending-fault \
                     check-scan-fault \
                     check-spare-fault check-vt check-vt-fault check-power-sources check-comparator-netlist \
                     check-comparator-netlist-fault check-comparator-faults check-comparator-faults-fault \
                     check-comparator-rule check-comparator-rule-fault
CI_PATCHED_STEPS  := directed-runs directed-progress-fault grade-ci-flow grade-ci-early compact-ci-flow \
                     compact-ci-early compact-check-floorplan compact-check-floorplan-fault \
                     compact-check-power-sources
CI_STEPS := $(CI_FUNCTION_STEPS) $(CI_BASE_STEPS) $(CI_PATCHED_STEPS)

.PHONY: ci-sequence
ci-sequence:
	@for step in $(STEPS); do \
	    start=$$(date +%s); \
	    if $(MAKE) --no-print-directory $$step > $(CHECKS)/ci_$$step.log 2>&1; then \
	        verdict=PASS; lines=12; \
	    else \
	        verdict=FAIL; lines=40; \
	    fi; \
	    tail -n $$lines $(CHECKS)/ci_$$step.log | sed "s/^/  $$step | /"; \
	    printf '%s %-24s %5d s\n' $$verdict $$step $$(( $$(date +%s) - start )) | tee -a $(CHECKS)/ci_steps_$(SEQUENCE).txt; \
	done

# A step counts as passed only with its PASS line, so a sequence that stops early fails the steps it left.
ci:
	@mkdir -p $(CHECKS); rm -f $(CHECKS)/ci_summary.txt $(CHECKS)/ci_steps.txt $(CHECKS)/ci_steps_*.txt; \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory ci-sequence SEQUENCE=function STEPS="$(CI_FUNCTION_STEPS)" > $(CHECKS)/ci_function.log 2>&1 & \
	$(MAKE) --no-print-directory ci-sequence SEQUENCE=base STEPS="$(CI_BASE_STEPS)" > $(CHECKS)/ci_base.log 2>&1 & \
	$(MAKE) --no-print-directory ci-sequence SEQUENCE=patched STEPS="$(CI_PATCHED_STEPS)" > $(CHECKS)/ci_patched.log 2>&1 & \
	wait; \
	cat $(CHECKS)/ci_function.log $(CHECKS)/ci_base.log $(CHECKS)/ci_patched.log; \
	for sequence in function base patched; do \
	    cat $(CHECKS)/ci_steps_$$sequence.txt 2>/dev/null >> $(CHECKS)/ci_steps.txt; \
	done; \
	passed=0; for step in $(CI_STEPS); do \
	    grep -q "^PASS $$step " $(CHECKS)/ci_steps.txt && passed=$$((passed + 1)); \
	done; \
	failed=$$(( $(words $(CI_STEPS)) - passed )); \
	echo "ci: $(words $(CI_STEPS)) steps in three sequences, $$(( $$(date +%s) - start )) s"; \
	echo "$$passed passed, $$failed failed" > $(CHECKS)/ci_summary.txt; \
	cat $(CHECKS)/ci_summary.txt; \
	test $$failed -eq 0

.DEFAULT_GOAL := $(checks_default_goal)
