# ============================================================================
# grade_equiv.mk : paired equivalence of the rebuilt configurations
# ============================================================================

# Targets here must not become the default goal of the Makefile that includes this file.
grade_equiv_default_goal := $(.DEFAULT_GOAL)

# The routed netlist of release 1.7, the grade or the derivative against the synthesis that its layout
# comes from, every register paired by name. equiv-final proves the same netlist against the patched RTL
# from a reset; the paired proof decides a fault in the patched cone at once, where a proof with free
# registers would first have to pass the tag walk after reset (about 265 cycles) and ends undecided.
GRADE_NETLIST    := $(BUILD)/final/$(DESIGN).equiv.v
GRADE_SYNTHESIS  := $(BUILD)/synth/$(DESIGN).v
GRADE_PAIRED     := $(BUILD)/equiv_paired
GRADE_CONE_FAULT := $(BUILD)/final/equiv_cone_fault/$(DESIGN).v

.PHONY: equiv-grade-paired equiv-grade-cone equiv-grade-fault

# ----------------------------------------------------------------------------
# Routed netlist without scan outputs
# ----------------------------------------------------------------------------
# signoff.mk, read after this file, names the final views, so the paths are spelled out here.
$(GRADE_NETLIST): $(BUILD)/final/$(DESIGN).def flow/equiv_netlist.tcl
	@export EQUIV_DB=$(BUILD)/final/$(DESIGN).odb EQUIV_NETLIST=$@; \
	    $(call layout,flow/equiv_netlist.tcl,$(BUILD)/final/equiv_netlist.log)

# ----------------------------------------------------------------------------
# Paired proof
# ----------------------------------------------------------------------------
equiv-grade-paired: $(GRADE_NETLIST) $(GRADE_SYNTHESIS)
	$(call paired,$(GRADE_NETLIST),$(realpath $(BUILD))/equiv_paired,$(GRADE_SYNTHESIS))

equiv-grade-cone:
	$(call paired,$(GRADE_CONE_FAULT),$(realpath $(BUILD))/equiv_paired_cone,$(GRADE_SYNTHESIS))

# ----------------------------------------------------------------------------
# Planted fault in the patched cone
# ----------------------------------------------------------------------------
# The gate that joins the write and window flags of one input queue entry of the master lane into the
# store buffer's issue term reads the window flag through an added inverter. The copy must end
# NOT-EQUIVALENT, and no answer fails the step.
equiv-grade-fault: equiv-grade-paired
	@mkdir -p $(dir $(GRADE_CONE_FAULT))
	@python3 scripts/plant_cone_fault.py $(GRADE_NETLIST) $(GRADE_CONE_FAULT)
	@if $(MAKE) --no-print-directory equiv-grade-cone > $(dir $(GRADE_CONE_FAULT))check.log 2>&1; then \
	    echo "FAIL equiv-grade-fault: the netlist with the inverted window flag passed"; exit 1; \
	elif $(call equivalence_refuted,$(GRADE_PAIRED)_cone/run.log); then \
	    $(call equivalence_verdict,$(GRADE_PAIRED)_cone/run.log); \
	    $(call equivalence_differing_point,$(GRADE_PAIRED)_cone/run.log); \
	    echo "PASS equiv-grade-fault: the netlist with the inverted window flag is NOT-EQUIVALENT"; \
	else \
	    echo "FAIL equiv-grade-fault: the netlist with the inverted window flag ended without a verdict"; \
	    tail -3 $(dir $(GRADE_CONE_FAULT))check.log; exit 1; \
	fi

.DEFAULT_GOAL := $(grade_equiv_default_goal)
