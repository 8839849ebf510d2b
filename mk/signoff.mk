# ============================================================================
# signoff.mk : full rebuild to GDS, sign-off and own checks
# ============================================================================

# Targets here must not become the default goal of the Makefile that includes this file.
signoff_default_goal := $(.DEFAULT_GOAL)

FINAL_DEF     := $(BUILD)/final/$(DESIGN).def
FINAL_NETLIST := $(BUILD)/final/$(DESIGN).v
FINAL_ODB     := $(BUILD)/final/$(DESIGN).odb
DOC_PREFIX    := doc/

.PHONY: signoff signoff-sequence signoff-run signoff-own ir-maps ir-maps-fault layout-picture layout-picture-fault

# ----------------------------------------------------------------------------
# Full run
# ----------------------------------------------------------------------------
# Every step runs, so that one failure does not hide the next; the target fails if any did. The views come
# first, because sign-off compares the committed views with the ones built from this layout.
SIGNOFF_STEPS := views signoff-run equiv-final equiv-final-fault equiv-grade-paired equiv-grade-fault ir-maps \
                 layout-picture layout-picture-fault check-floorplan-final check-spare-fault-final check-vt-final \
                 check-scan-shift-final check-scan-shift-fault check-reset4 check-clock-zones-final \
                 check-clock-zones-fault power-report power-report-fault hold-buffers hold-buffers-fault \
                 directed-runs directed-runs-fault directed-progress-fault

# The 937.5 MHz grade's steps run in its own build folder (mk/grade.mk); the own checks of the grade are
# listed in mk/grade_checks.mk.
GRADE_STEPS := grade-views grade-signoff-run grade-equiv-final grade-equiv-final-fault grade-equiv-grade-paired \
               grade-equiv-grade-fault $(GRADE_SIGNOFF_STEPS)

# The compact derivative's steps run in its own build folder too (mk/compact.mk, mk/compact_checks.mk).
COMPACT_STEPS := compact-views compact-signoff-run compact-equiv-final compact-equiv-final-fault \
                 compact-equiv-grade-paired compact-equiv-grade-fault $(COMPACT_SIGNOFF_STEPS)

ALL_STEPS = $(SIGNOFF_STEPS) $(GRADE_STEPS) $(COMPACT_STEPS)

# Release 1.7 to GDS, the grade and the derivative, then the three sign-offs and every own check. The
# grade's and the derivative's steps run beside the others in sequences of their own, so that the whole run
# takes about the time of the longest sequence.
signoff: gds grade-gds compact-gds
	@mkdir -p $(CHECKS); rm -f $(CHECKS)/signoff_steps.txt $(CHECKS)/signoff_steps_*.txt
	@$(MAKE) --no-print-directory signoff-sequence SEQUENCE=base STEPS="$(SIGNOFF_STEPS)" > $(CHECKS)/signoff_base.log 2>&1 & \
	$(MAKE) --no-print-directory signoff-sequence SEQUENCE=grade STEPS="$(GRADE_STEPS)" > $(CHECKS)/signoff_grade.log 2>&1 & \
	$(MAKE) --no-print-directory signoff-sequence SEQUENCE=compact STEPS="$(COMPACT_STEPS)" > $(CHECKS)/signoff_compact.log 2>&1 & \
	wait
	@cat $(CHECKS)/signoff_base.log $(CHECKS)/signoff_grade.log $(CHECKS)/signoff_compact.log
	@cat $(CHECKS)/signoff_steps_base.txt $(CHECKS)/signoff_steps_grade.txt $(CHECKS)/signoff_steps_compact.txt \
	    > $(CHECKS)/signoff_steps.txt
	@test $$(grep -c '^PASS ' $(CHECKS)/signoff_steps.txt) -eq $(words $(ALL_STEPS)) && \
	    ! grep -q '^FAIL ' $(CHECKS)/signoff_steps.txt && \
	    echo "make signoff: $(words $(ALL_STEPS)) of $(words $(ALL_STEPS)) steps passed"

# Every step of a sequence runs, so that one failure does not hide the next.
signoff-sequence:
	@failed=0; for step in $(STEPS); do \
	    if $(MAKE) --no-print-directory $$step > $(CHECKS)/signoff_$$step.log 2>&1; then \
	        verdict=PASS; \
	    else \
	        verdict=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    tail -n 6 $(CHECKS)/signoff_$$step.log | sed "s/^/  $$step | /"; \
	    echo "$$verdict $$step" | tee -a $(CHECKS)/signoff_steps_$(SEQUENCE).txt; \
	done; \
	test $$failed -eq 0

signoff-run:
	@$(call signoff_slot,signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS))

# ----------------------------------------------------------------------------
# Equivalence of the routed netlist
# ----------------------------------------------------------------------------
# The spare flops stay in the netlist. With scan_en held low their outputs reach only the scan inputs
# of the flops after them, which the scan multiplexers shut off, so no output depends on them.
.PHONY: equiv-final equiv-final-fault equiv-final-tied
EQUIV_FAULT_NETLIST := $(BUILD)/final/equiv_fault/$(DESIGN).v

equiv-final: $(FINAL_DEF)
	@export EQUIV_DB=$(FINAL_ODB) EQUIV_NETLIST=$(BUILD)/final/$(DESIGN).equiv.v; \
	    $(call layout,flow/equiv_netlist.tcl,$(BUILD)/final/equiv_netlist.log)
	$(call equivalence,$(BUILD)/final/$(DESIGN).equiv.v,equiv_final)

equiv-final-tied:
	$(call equivalence,$(EQUIV_FAULT_NETLIST),equiv_final_fault)

# A copy of the routed netlist whose fcu_err[0] is driven from a spare island's tie-low net, as a metal fix
# gone wrong would do, must fail with the checker's own verdict.
equiv-final-fault: equiv-final
	@mkdir -p $(dir $(EQUIV_FAULT_NETLIST))
	@awk '/^ *wire / && !declared { print " wire fcu_err_cut;"; declared = 1 } \
	    /\.Y\(fcu_err\[0\]\)\);/ { sub(/fcu_err\[0\]/, "fcu_err_cut"); found = 1 } \
	    /^endmodule/ && found { print " BUFx2_ASAP7_75t_R fcu_err_spare_tie (.A(spare_corner_00_lo), .Y(fcu_err[0]));" } \
	    { print }' $(BUILD)/final/$(DESIGN).equiv.v > $(EQUIV_FAULT_NETLIST)
	@grep -q fcu_err_spare_tie $(EQUIV_FAULT_NETLIST) && grep -q 'spare_corner_00_lo' $(BUILD)/final/$(DESIGN).equiv.v \
	    || { echo "FAIL equiv-final-fault: no port driver or no spare tie net found"; exit 1; }
	@if $(MAKE) --no-print-directory equiv-final-tied > $(dir $(EQUIV_FAULT_NETLIST))/check.log 2>&1; then \
	    echo "FAIL equiv-final-fault: the netlist with the tied port passed"; exit 1; \
	fi; \
	grep -m1 -o 'Verdict: NOT-EQUIVALENT[^:]*' $(BUILD)/equiv_final_fault/run.log \
	    && echo "PASS equiv-final-fault: the netlist with the tied port fails" \
	    || { echo "FAIL equiv-final-fault: the check stopped for another reason"; tail -5 $(dir $(EQUIV_FAULT_NETLIST))/check.log; exit 1; }

# ----------------------------------------------------------------------------
# IR drop maps
# ----------------------------------------------------------------------------
IR_DIR   := $(SIGNOFF_DIR)/ir
IR_MAP   := python3 scripts/ir_map.py --def $(FINAL_DEF) --lef $(MACRO_LEFS) $(LAYOUT_ARG)
IR_FAULT  = $(CHECKS)/ir_map_fault

ir-maps:
	$(IR_MAP) --ir $(IR_DIR) --out $(patsubst %/,%,$(DOC_PREFIX))

# Line 1000 of the VDD file gets a voltage that is not a number, which must stop the script.
ir-maps-fault:
	rm -rf $(IR_FAULT) && mkdir -p $(IR_FAULT)/ir
	sed '1000s/[^,]*$$/0.69x1/' $(IR_DIR)/VDD.voltage.csv > $(IR_FAULT)/ir/VDD.voltage.csv
	cp $(IR_DIR)/VSS.voltage.csv $(IR_FAULT)/ir/
	@if $(IR_MAP) --ir $(IR_FAULT)/ir --out $(IR_FAULT) > $(IR_FAULT)/ir_map.log 2>&1; then \
	    echo "FAIL ir-maps-fault: the corrupted voltage file was accepted"; exit 1; \
	fi; \
	cat $(IR_FAULT)/ir_map.log; \
	if grep -q "VDD.voltage.csv line 1000: cannot parse" $(IR_FAULT)/ir_map.log; then \
	    echo "PASS ir-maps-fault: the corrupted line stops the script"; \
	else \
	    echo "FAIL ir-maps-fault: the script failed for another reason"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
LAYOUT_PICTURE := python3 scripts/layout_picture.py --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) $(LAYOUT_ARG)
PICTURE_FAULT   = $(CHECKS)/layout_picture_fault

layout-picture:
	$(LAYOUT_PICTURE) --def $(FINAL_DEF) --out $(DOC_PREFIX)layout.png

# The congestion map of the trial's global route (flow/picture.tcl), scaled to 700 pixels for the documents.
# It is not part of make signoff, which routes past that stage.
.PHONY: congestion-picture
congestion-picture: groute
	convert $(R)/$(DESIGN).congestion.png -resize 700x700 -colors 64 $(DOC_PREFIX)congestion_global_route.png

# A copy of the DEF without its bump pins must stop the script, and so must one whose spare cells lost
# their names.
layout-picture-fault:
	rm -rf $(PICTURE_FAULT) && mkdir -p $(PICTURE_FAULT)
	awk '/^ *- (VDD|VSS)_bump_[0-9]+ / { skip = 1 } !skip { print } skip && /; *$$/ { skip = 0 }' \
	    $(FINAL_DEF) > $(PICTURE_FAULT)/no_bumps.def
	@if $(LAYOUT_PICTURE) --def $(PICTURE_FAULT)/no_bumps.def --out $(PICTURE_FAULT)/layout.png \
	        > $(PICTURE_FAULT)/layout_picture.log 2>&1; then \
	    echo "FAIL layout-picture-fault: the DEF without bump pins was accepted"; exit 1; \
	fi; \
	cat $(PICTURE_FAULT)/layout_picture.log; \
	if grep -q "no VDD_bump_N pins" $(PICTURE_FAULT)/layout_picture.log; then \
	    echo "PASS layout-picture-fault: the missing bump pins stop the script"; \
	else \
	    echo "FAIL layout-picture-fault: the script failed for another reason"; exit 1; \
	fi
	sed 's/spare_/spore_/g' $(FINAL_DEF) > $(PICTURE_FAULT)/no_spares.def
	@if $(LAYOUT_PICTURE) --def $(PICTURE_FAULT)/no_spares.def --out $(PICTURE_FAULT)/no_spares.png \
	        > $(PICTURE_FAULT)/no_spares.log 2>&1; then \
	    echo "FAIL layout-picture-fault: the DEF without spare cells was accepted"; exit 1; \
	fi; \
	cat $(PICTURE_FAULT)/no_spares.log; \
	if grep -q "no spare cells" $(PICTURE_FAULT)/no_spares.log; then \
	    echo "PASS layout-picture-fault: the missing spare cells stop the script"; \
	else \
	    echo "FAIL layout-picture-fault: the script failed for another reason without spare cells"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Own checks on the routed design
# ----------------------------------------------------------------------------
check-floorplan-final:
	mkdir -p $(CHECKS)
	$(call floorplan_check,$(FINAL_DEF),--spares) > $(CHECKS)/floorplan_final.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|NOTE|PENDING)' $(CHECKS)/floorplan_final.log || tail -20 $(CHECKS)/floorplan_final.log; \
	    exit $$status

check-spare-fault-final:
	$(MAKE) --no-print-directory check-spare-fault CI_DEF=$(FINAL_DEF) CHECKS=$(CHECKS)/spare_final

check-vt-final:
	python3 scripts/vt_mix.py $(FINAL_DEF)

check-scan-shift-final:
	$(MAKE) --no-print-directory check-scan-shift SCAN_NETLIST=$(FINAL_NETLIST)

check-clock-zones-final:
	$(MAKE) --no-print-directory check-clock-zones CLOCK_DB=$(FINAL_ODB)

.DEFAULT_GOAL := $(signoff_default_goal)
