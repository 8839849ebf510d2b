# ============================================================================
# Makefile : laiwu_l1d implementation from RTL to placement
# ============================================================================

DESIGN  := laiwu_l1d
BUILD   := build
THREADS := 8

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
KIT        := $(FLOW_HOME)/platforms/asap7
KIT_LIB    := $(KIT)/lib/NLDM
VT         := L R SL
TECH_LEF   := $(KIT)/lef/asap7_tech_1x_201209.lef
CELL_LEFS  := $(foreach vt,$(VT),$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACROS     := fakeram_256x64 fakeram7_256x32 fakeram7_64x28
MACRO_LEFS := $(MACROS:%=$(KIT)/lef/%.lef)
MACRO_LIBS := $(MACROS:%=$(KIT_LIB)/%.lib)

# $(call cell_libs,corner)
cell_libs = $(foreach vt,$(VT:%=%VT), \
    $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBS_SS := $(strip $(call cell_libs,SS))
LIBS_TT := $(strip $(call cell_libs,TT))
LIBS_FF := $(strip $(call cell_libs,FF))

export DESIGN BUILD THREADS KIT TECH_LEF CELL_LEFS MACRO_LEFS MACRO_LIBS LIBS_SS LIBS_TT LIBS_FF

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# rtl/, tb/ and model/ hold the released sources. The default build lays out release 1.7, whose sources are a
# copy with the patches of eco/ applied (mk/sources.mk).
RELEASED_RTL := rtl/l1d_pkg.sv $(filter-out rtl/l1d_pkg.sv,$(sort $(wildcard rtl/*.sv)))
PROGRESS_SRC := build/progress/src
RTL_FILES    := $(addprefix $(PROGRESS_SRC)/,$(RELEASED_RTL))
SCAN_OUT  := scan_out

# Constraints and settings of the configuration built: release 1.7 at 800 MHz by default, with the settings
# of flow/progress.tcl. The 937.5 MHz grade (mk/grade.mk) runs this Makefile again with its own build folder,
# constraints, sources and settings.
SDC_DIR    := constraints
FUNC_SDC   := $(SDC_DIR)/func.sdc
SHIFT_SDC  := $(SDC_DIR)/shift.sdc
GRADE_TCL  := flow/progress.tcl
export FUNC_SDC SHIFT_SDC GRADE_TCL

# A layout file gives a configuration its own outline, macro places, fences, pins, bumps and spare islands
# (the compact derivative, mk/compact.mk). Without one, the floorplan is release 1.3's.
LAYOUT_FILE :=
LAYOUT_ARG   = $(if $(LAYOUT_FILE),--layout $(LAYOUT_FILE))
export LAYOUT_FILE

# Every layout stage reads the kit set-up and the grade's settings, if any.
SETUP := flow/setup.tcl $(GRADE_TCL)

# The pins of every layout are those of this abstract, the integrator's view since release 1.1.
ABSTRACT_LEF := views/$(DESIGN).lef
export ABSTRACT_LEF

# Synthesis reads a copy of the RTL taken when it starts, and the equivalence check reads the same copy,
# so that an edit made while the flow runs cannot pair a netlist with other sources.
RTL_SNAPSHOT = $(addprefix $(BUILD)/synth/rtl/,$(notdir $(RTL_FILES)))

.DEFAULT_GOAL := all

include tools/tools.mk
-include mk/*.mk

.PHONY: all synth floorplan swap global-place place groute timing equiv ci-flow clean-flow FORCE
.DELETE_ON_ERROR:

all: place groute timing

# Pictures come from the open layout viewer, which reads the stage's DEF.
# $(call picture,stage)
picture = echo "picture: $(1)" && STAGE=$(1) QT_QPA_PLATFORM=offscreen openroad -no_splash -gui -exit flow/picture.tcl \
    > $(BUILD)/$(1)/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }

# A stage is redone when the content of its inputs changes, whatever their dates: each stage hangs on a
# stamp of sha1 sums that is rewritten only when a sum differs.
stamp = mkdir -p $(@D) && new=$@.new.$$$$ && sha1sum $(filter-out FORCE,$^) > $$new && \
    { cmp -s $$new $@ && rm $$new || mv $$new $@; }

# $(call signoff_slot,command): a full sign-off run takes up to about 15 GB, and three side by side ran the
# 47 GB machine out of memory, so a run waits for one of SIGNOFF_SLOTS slots, held by a lock file under build/
# that every configuration's build folder shares. flock's own code 199 means that the slot is taken.
SIGNOFF_SLOTS ?= 2
signoff_slot = echo "$(1)"; mkdir -p build && while :; do \
    for slot in $$(seq 1 $(SIGNOFF_SLOTS)); do \
        flock -n -E 199 build/.signoff_slot_$$slot.lock $(1); status=$$?; \
        [ $$status -ne 199 ] && exit $$status; \
    done; sleep 15; \
done

S := $(BUILD)/synth
F := $(BUILD)/floorplan
W := $(BUILD)/swap
G := $(BUILD)/global
P := $(BUILD)/place
R := $(BUILD)/route
C := $(BUILD)/ci

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(S)/$(DESIGN).v

$(S)/inputs.sha1: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(SYNTH_VT_PLAN) $(SETUP) flow/report_cells.tcl FORCE
	@$(stamp)

$(S)/$(DESIGN).v: $(S)/inputs.sha1
	@rm -rf $(S)/stages $(S)/hints $(S)/rtl
	@mkdir -p $(S)/rtl && cp $(RTL_FILES) $(S)/rtl/
	@$(call synthesize,$(S)/synth.log)
	@$(call layout,flow/report_cells.tcl,$(S)/cells.log)
	@cat $(S)/cells.rpt

# ----------------------------------------------------------------------------
# Floorplan and scan swap
# ----------------------------------------------------------------------------
floorplan: $(F)/$(DESIGN).odb

$(F)/inputs.sha1: $(S)/$(DESIGN).v $(SETUP) flow/floorplan.tcl flow/pdn.tcl flow/picture.tcl \
                  $(FUNC_SDC) $(ABSTRACT_LEF) $(LAYOUT_FILE) FORCE
	@$(stamp)

$(F)/$(DESIGN).odb: $(F)/inputs.sha1
	@$(call layout,flow/floorplan.tcl,$(F)/floorplan.log)
	@$(call picture,floorplan)
	@grep '^floorplan:' $(F)/floorplan.log

swap: $(W)/$(DESIGN).odb

$(W)/inputs.sha1: $(F)/$(DESIGN).odb $(SETUP) flow/scan_swap.tcl FORCE
	@$(stamp)

$(W)/$(DESIGN).odb: $(W)/inputs.sha1
	@$(call layout,flow/scan_swap.tcl,$(W)/scan_swap.log)
	@grep '^scan:' $(W)/scan_swap.log

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
global-place: $(G)/$(DESIGN).odb

$(G)/inputs.sha1: $(W)/$(DESIGN).odb $(SETUP) flow/global_place.tcl flow/spares.tcl flow/scan_stitch.tcl \
                  $(FUNC_SDC) $(LAYOUT_FILE) FORCE
	@$(stamp)

$(G)/$(DESIGN).odb: $(G)/inputs.sha1
	@$(call layout,flow/global_place.tcl,$(G)/global_place.log)
	@grep '^spare:\|^scan:' $(G)/global_place.log

place: $(P)/$(DESIGN).odb

$(P)/inputs.sha1: $(G)/$(DESIGN).odb $(SETUP) flow/place.tcl flow/picture.tcl $(FUNC_SDC) FORCE
	@$(stamp)

$(P)/$(DESIGN).odb: $(P)/inputs.sha1
	@$(call layout,flow/place.tcl,$(P)/place.log)
	@grep "^place:" $(P)/place.log
	@$(call picture,place)

# ----------------------------------------------------------------------------
# Global route and timing
# ----------------------------------------------------------------------------
groute: $(R)/$(DESIGN).odb

$(R)/inputs.sha1: $(P)/$(DESIGN).odb $(SETUP) flow/groute.tcl flow/picture.tcl FORCE
	@$(stamp)

$(R)/$(DESIGN).odb: $(R)/inputs.sha1
	@$(call layout,flow/groute.tcl,$(R)/groute.log)
	@$(call picture,route)
	@grep '^route:' $(R)/groute.log

timing: $(P)/timing.rpt

$(P)/timing.sha1: $(P)/$(DESIGN).odb $(SETUP) flow/report_timing.tcl $(FUNC_SDC) FORCE
	@$(stamp)

$(P)/timing.rpt: $(P)/timing.sha1
	@export CORNER=SS; $(call layout,flow/report_timing.tcl,$(P)/timing_ss.log)
	@export CORNER=FF; $(call layout,flow/report_timing.tcl,$(P)/timing_ff.log)
	@cat $(P)/timing_SS.rpt $(P)/timing_FF.rpt > $@
	@grep -A3 '^Summary' $@

# Worst path of each path group of the grade's plan, at placement, after the tree or on the final layout
.PHONY: groups-place groups-cts groups-final
groups-place: $(P)/$(DESIGN).odb
	@export CORNER=SS GROUPS_STAGE=place; $(call layout,flow/report_groups.tcl,$(P)/groups_ss.log)
	@cat $(P)/groups_SS.rpt

groups-cts: $(BUILD)/cts/$(DESIGN).odb
	@export CORNER=SS GROUPS_STAGE=cts; $(call layout,flow/report_groups.tcl,$(BUILD)/cts/groups_ss.log)
	@cat $(BUILD)/cts/groups_SS.rpt

groups-final: $(BUILD)/final/$(DESIGN).def
	@export CORNER=SS GROUPS_STAGE=final; $(call layout,flow/report_groups.tcl,$(BUILD)/final/groups_ss.log)
	@cat $(BUILD)/final/groups_SS.rpt

# ----------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ----------------------------------------------------------------------------
equiv: $(P)/$(DESIGN).odb
	@$(call layout,flow/equiv_netlist.tcl,$(P)/equiv_netlist.log)
	$(call equivalence,$(P)/$(DESIGN).equiv.v)

# ----------------------------------------------------------------------------
# Continuous integration: synthesis through global placement
# ----------------------------------------------------------------------------
ci-flow: $(G)/$(DESIGN).odb
	@mkdir -p $(C)
	@$(call layout,flow/ci_checks.tcl,$(C)/ci_checks.log)
	@$(call quiet_between,$(C)/ci_checks.log,^check: constraints read begin,^check: constraints read end)
	@grep '^check:' $(C)/ci_checks.log

clean-flow:
	rm -rf $(S) $(F) $(W) $(G) $(P) $(R) $(C) $(BUILD)/equiv

FORCE:
