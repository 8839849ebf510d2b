# ============================================================================
# signoff.mk : full rebuild to GDS, sign-off and own checks
# ============================================================================

# Targets here must not become the default goal of the Makefile that includes this file.
signoff_default_goal := $(.DEFAULT_GOAL)

FINAL_DEF     := $(BUILD)/final/$(DESIGN).def
FINAL_NETLIST := $(BUILD)/final/$(DESIGN).v
FINAL_ODB     := $(BUILD)/final/$(DESIGN).odb

.PHONY: signoff signoff-run signoff-own

# ----------------------------------------------------------------------------
# Full run
# ----------------------------------------------------------------------------
# Every step runs, so that one failure does not hide the next; the target fails if any did.
SIGNOFF_STEPS := signoff-run check-floorplan-final check-vt-final check-scan-shift-final check-reset4 \
                 check-clock-zones-final power-report

signoff: gds
	@mkdir -p $(CHECKS); rm -f $(CHECKS)/signoff_steps.txt; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    if $(MAKE) --no-print-directory $$step > $(CHECKS)/signoff_$$step.log 2>&1; then \
	        verdict=PASS; \
	    else \
	        verdict=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    tail -n 6 $(CHECKS)/signoff_$$step.log | sed "s/^/  $$step | /"; \
	    echo "$$verdict $$step" | tee -a $(CHECKS)/signoff_steps.txt; \
	done; \
	test $$failed -eq 0

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS)

# ----------------------------------------------------------------------------
# Own checks on the routed design
# ----------------------------------------------------------------------------
check-floorplan-final:
	mkdir -p $(CHECKS)
	$(call floorplan_check,$(FINAL_DEF)) > $(CHECKS)/floorplan_final.log 2>&1; status=$$?; \
	    grep -E '^(PASS|FAIL|NOTE)' $(CHECKS)/floorplan_final.log || tail -20 $(CHECKS)/floorplan_final.log; \
	    exit $$status

check-vt-final:
	python3 scripts/vt_mix.py $(FINAL_DEF)

check-scan-shift-final:
	$(MAKE) --no-print-directory check-scan-shift SCAN_NETLIST=$(FINAL_NETLIST)

check-clock-zones-final:
	$(MAKE) --no-print-directory check-clock-zones CLOCK_DB=$(FINAL_ODB)

.DEFAULT_GOAL := $(signoff_default_goal)
