# ============================================================================
# route.mk : clock tree, routing, fill and GDS
# ============================================================================

# Targets here must not become the default goal of the Makefile that includes this file.
route_default_goal := $(.DEFAULT_GOAL)

PLACE_DIR := $(BUILD)/place
CTS_DIR   := $(BUILD)/cts
ROUTE_DIR := $(BUILD)/route
FINAL_DIR := $(BUILD)/final
KIT_GDS   := $(foreach vt,$(VT),$(KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: cts route eco final gds

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
cts: $(CTS_DIR)/$(DESIGN).odb

$(CTS_DIR)/inputs.sha1: $(PLACE_DIR)/$(DESIGN).odb $(SETUP) flow/corners.tcl flow/cts.tcl flow/scan_reorder.tcl \
                        $(FUNC_SDC) FORCE
	@$(stamp)

$(CTS_DIR)/$(DESIGN).odb: $(CTS_DIR)/inputs.sha1
	@$(call layout,flow/cts.tcl,$(CTS_DIR)/cts.log)
	@grep '^cts:' $(CTS_DIR)/cts.log

# ----------------------------------------------------------------------------
# Global and detailed route
# ----------------------------------------------------------------------------
# The first global route of the placed design (groute) shares this folder, so these files carry
# names of their own.
route: $(ROUTE_DIR)/$(DESIGN).routed.odb

$(ROUTE_DIR)/routed.sha1: $(CTS_DIR)/$(DESIGN).odb $(SETUP) flow/corners.tcl flow/route.tcl $(FUNC_SDC) FORCE
	@$(stamp)

$(ROUTE_DIR)/$(DESIGN).routed.odb: $(ROUTE_DIR)/routed.sha1
	@$(call layout,flow/route.tcl,$(ROUTE_DIR)/route.log)
	@$(call route_overflow,$(ROUTE_DIR)/route.log)
	@grep '^route:' $(ROUTE_DIR)/route.log

# ----------------------------------------------------------------------------
# Hold at the fast corner alone
# ----------------------------------------------------------------------------
ECO_DIR := $(BUILD)/eco

eco: $(ECO_DIR)/$(DESIGN).odb

$(ECO_DIR)/inputs.sha1: $(ROUTE_DIR)/$(DESIGN).routed.odb $(SETUP) flow/corners.tcl flow/eco_hold.tcl \
                        $(FUNC_SDC) FORCE
	@$(stamp)

$(ECO_DIR)/$(DESIGN).odb: $(ECO_DIR)/inputs.sha1
	@$(call layout,flow/eco_hold.tcl,$(ECO_DIR)/eco.log)
	@grep '^eco:' $(ECO_DIR)/eco.log

# ----------------------------------------------------------------------------
# Fill, final views and pictures
# ----------------------------------------------------------------------------
final: $(FINAL_DIR)/$(DESIGN).def

$(FINAL_DIR)/inputs.sha1: $(ECO_DIR)/$(DESIGN).odb $(SETUP) flow/corners.tcl flow/finish.tcl \
                          flow/final_pictures.tcl flow/report_shift.tcl $(FUNC_SDC) $(SHIFT_SDC) FORCE
	@$(stamp)

$(FINAL_DIR)/$(DESIGN).def: $(FINAL_DIR)/inputs.sha1
	@$(call layout,flow/finish.tcl,$(FINAL_DIR)/finish.log)
	@cp $(ROUTE_DIR)/global_congestion.rpt $(FINAL_DIR)/congestion.rpt
	@echo "pictures: flow/final_pictures.tcl" && QT_QPA_PLATFORM=offscreen \
	    openroad -no_splash -gui -exit flow/final_pictures.tcl > $(FINAL_DIR)/pictures.log 2>&1 \
	    || { tail -20 $(FINAL_DIR)/pictures.log; exit 1; }
	@$(call layout,flow/report_shift.tcl,$(FINAL_DIR)/report_shift.log)
	@grep '^final:' $(FINAL_DIR)/finish.log
	@grep '^shift:' $(FINAL_DIR)/report_shift.log

# ----------------------------------------------------------------------------
# Hold buffers by load
# ----------------------------------------------------------------------------
.PHONY: hold-buffers hold-buffers-fault

hold-buffers: $(FINAL_DIR)/$(DESIGN).def
	@python3 scripts/hold_buffers.py $(FINAL_DIR)/$(DESIGN).v | tee $(FINAL_DIR)/hold_buffers.txt

# The first hold cell's output net is renamed where it is declared and driven, so that its chain drives
# nothing, which must stop the script.
hold-buffers-fault: $(FINAL_DIR)/$(DESIGN).def
	@mkdir -p $(FINAL_DIR)/fault
	@net=$$(grep -m1 -A1 ' hold[0-9]* (' $(FINAL_DIR)/$(DESIGN).v | sed -n 's/.*\.Y(\([^)]*\)).*/\1/p'); \
	test -n "$$net" || { echo "FAIL hold-buffers-fault: no hold cell in the netlist"; exit 1; }; \
	awk -v net="$$net" '/ hold[0-9]* \(/ {hold = 1} hold && index($$0, ".Y(" net ")") {sub(/\.Y\([^)]*\)/, ".Y(" net "_cut)"); hold = 0} {print}' \
	    $(FINAL_DIR)/$(DESIGN).v > $(FINAL_DIR)/fault/cut.v; \
	if python3 scripts/hold_buffers.py $(FINAL_DIR)/fault/cut.v > $(FINAL_DIR)/fault/hold.txt 2>&1; then \
	    echo "FAIL hold-buffers-fault: a hold chain that drives nothing was accepted"; exit 1; \
	fi; \
	grep 'drives nothing' $(FINAL_DIR)/fault/hold.txt && echo "PASS hold-buffers-fault: the cut chain stops the script"

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------
# The SRAM views of the kit have no layout, so the macros stay empty cells that the checks read as
# black boxes with their LEF pins.
gds: $(FINAL_DIR)/$(DESIGN).gds

$(FINAL_DIR)/$(DESIGN).gds: $(FINAL_DIR)/$(DESIGN).def flow/merge_gds.py
	@echo "gds: flow/merge_gds.py, log $(FINAL_DIR)/merge_gds.log"
	@$(PYTHON_EXE) flow/merge_gds.py --def $< --top $(DESIGN) --tech $(KIT)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(KIT_GDS) --black-box 'fakeram*' \
	    --out $@ > $(FINAL_DIR)/merge_gds.log 2>&1 || { tail -20 $(FINAL_DIR)/merge_gds.log; exit 1; }
	@cat $(FINAL_DIR)/merge_gds.log

.DEFAULT_GOAL := $(route_default_goal)
