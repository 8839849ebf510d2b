# ============================================================================
# eco2.mk : metal-only ECO 2 on release 1.3
# ============================================================================

# The Makefile does not read this file. Release 1.7 is laid out from synthesis and needs no metal ECO, so
# ECO 2's layout steps run from tag v1.6 (commit 5fa6155), where this file is mk/signoff_eco2.mk.
eco2_default_goal := $(.DEFAULT_GOAL)

# ----------------------------------------------------------------------------
# Reference synthesis
# ----------------------------------------------------------------------------
# The patched RTL is synthesized only as the reference of the equivalence checks.
ECO2_SYNTH     := $(ECO2)/synth
ECO2_SNAPSHOT  := $(addprefix $(ECO2_SYNTH)/rtl/,$(notdir $(RTL_FILES)))

.PHONY: eco2-synth eco2-route eco2-final eco2-gds eco2-views eco2-views-commit

eco2-synth: $(ECO2_SYNTH)/$(DESIGN).v

$(ECO2_SYNTH)/inputs.sha1: $(ECO2_RTL) constraints/func.sdc tools/synth.tcl FORCE
	@$(stamp)

$(ECO2_SYNTH)/$(DESIGN).v: $(ECO2_SYNTH)/inputs.sha1
	@rm -rf $(ECO2_SYNTH)/stages $(ECO2_SYNTH)/hints $(ECO2_SYNTH)/rtl
	@mkdir -p $(ECO2_SYNTH)/rtl && cp $(ECO2_RTL) $(ECO2_SYNTH)/rtl/
	@$(call synthesize,$(ECO2_SYNTH)/synth.log,$(ECO2_SNAPSHOT))
	@grep -E '^(cells|area)' $(ECO2_SYNTH)/synth.log | head -4 || true

# The sign-off command compares the ECO's routed netlist with files.synth register by register, and a
# fresh synthesis of the patched RTL restructures the engine's check-bit trees so that two of its registers
# stay undecided there. files.synth is therefore release 1.3's synthesis with the ECO's gates patched in by
# the same queries as the stage; the rtl check and equiv-eco2 compare with the patched RTL itself.
ECO2_SYNTH_PATCHED := $(ECO2)/synth_patched

.PHONY: eco2-synth-patched
eco2-synth-patched: $(ECO2_SYNTH_PATCHED)/$(DESIGN).v

$(ECO2_SYNTH_PATCHED)/inputs.sha1: $(BUILD)/synth/$(DESIGN).v flow/eco2.py flow/eco2_synth.py FORCE
	@$(stamp)

$(ECO2_SYNTH_PATCHED)/$(DESIGN).v: $(ECO2_SYNTH_PATCHED)/inputs.sha1
	@python3 flow/eco2_synth.py --netlist $(BUILD)/synth/$(DESIGN).v --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	    --lib $(LIBS_SS) --out $@.new > $(ECO2_SYNTH_PATCHED)/patch.log 2>&1 \
	    || { tail -5 $(ECO2_SYNTH_PATCHED)/patch.log; rm -f $@.new; exit 1; }
	@mv $@.new $@ && cat $(ECO2_SYNTH_PATCHED)/patch.log

# ----------------------------------------------------------------------------
# Spare-cell patch on release 1.3's routed DEF
# ----------------------------------------------------------------------------
ECO2_PATCH := $(ECO2)/patch
ECO2_FINAL := $(ECO2)/final
ECO2_DEF   := $(ECO2_FINAL)/$(DESIGN).def
ECO2_TOOL   = python3 flow/eco2.py --def $(FINAL_DEF) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
    --lib $(LIBS_SS) --scratch $(ECO2_PATCH)/scratch.def --plan $(ECO2_PATCH)/plan.json

eco2-route: $(ECO2_PATCH)/$(DESIGN).def

$(ECO2_PATCH)/inputs.sha1: $(FINAL_DEF) flow/eco2.py flow/eco2_route.tcl tools/eco2_drc.tcl FORCE
	@$(stamp)

# The router's rule check of the spliced DEF must name none of the nets that the patch touched.
$(ECO2_PATCH)/$(DESIGN).def: $(ECO2_PATCH)/inputs.sha1
	@echo "eco2: patch plan, log $(ECO2_PATCH)/scratch.log"
	@$(ECO2_TOOL) scratch > $(ECO2_PATCH)/scratch.log 2>&1 || { tail -5 $(ECO2_PATCH)/scratch.log; exit 1; }
	@tail -n 1 $(ECO2_PATCH)/scratch.log
	@export ECO2_SCRATCH=$(ECO2_PATCH)/scratch.def ECO2_DIR=$(ECO2_PATCH) ECO2_ROUTED=$(ECO2_PATCH)/routed.def; \
	    $(call layout,flow/eco2_route.tcl,$(ECO2_PATCH)/route.log)
	@$(ECO2_TOOL) splice --routed $(ECO2_PATCH)/routed.def --out $@.new > $(ECO2_PATCH)/splice.log 2>&1 \
	    || { tail -5 $(ECO2_PATCH)/splice.log; rm -f $@.new; exit 1; }
	@tail -n 1 $(ECO2_PATCH)/splice.log
	@export DRC_DEF=$@.new DRC_REPORT=$(ECO2_PATCH)/drc.rpt; $(call layout,tools/eco2_drc.tcl,$(ECO2_PATCH)/drc.log)
	@$(ECO2_TOOL) check --drc $(ECO2_PATCH)/drc.rpt --wiring "$$($(call wiring_faults,$(ECO2_PATCH)/drc.log))" \
	    || { rm -f $@.new; exit 1; }
	@mv $@.new $@

# ----------------------------------------------------------------------------
# Database, netlist and extracted timing
# ----------------------------------------------------------------------------
eco2-final: $(ECO2_FINAL)/$(DESIGN).odb

$(ECO2_FINAL)/inputs.sha1: $(ECO2_PATCH)/$(DESIGN).def flow/setup.tcl flow/corners.tcl flow/eco2_finish.tcl \
                           constraints/func.sdc FORCE
	@$(stamp)

$(ECO2_FINAL)/$(DESIGN).odb: $(ECO2_FINAL)/inputs.sha1
	@cp $(ECO2_PATCH)/$(DESIGN).def $(ECO2_DEF)
	@export ECO2_FINAL=$(ECO2_FINAL); $(call layout,flow/eco2_finish.tcl,$(ECO2_FINAL)/finish.log)
	@grep '^eco2:' $(ECO2_FINAL)/finish.log

$(ECO2_DEF): $(ECO2_FINAL)/$(DESIGN).odb ;

eco2-gds: $(ECO2_FINAL)/$(DESIGN).gds

$(ECO2_FINAL)/$(DESIGN).gds: $(ECO2_DEF) flow/merge_gds.py
	@echo "eco2: flow/merge_gds.py, log $(ECO2_FINAL)/merge_gds.log"
	@$(PYTHON_EXE) flow/merge_gds.py --def $< --top $(DESIGN) --tech $(KIT)/KLayout/asap7.lyt \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(KIT_GDS) --black-box 'fakeram*' \
	    --out $@ > $(ECO2_FINAL)/merge_gds.log 2>&1 || { tail -20 $(ECO2_FINAL)/merge_gds.log; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The views flow runs on the ECO's database through a build folder of its own.
ECO2_VIEWS_BUILD := $(ECO2)/build
ECO2_VIEWS       := $(ECO2_VIEWS_BUILD)/views

eco2-views: $(ECO2_FINAL)/$(DESIGN).gds
	@mkdir -p $(ECO2_VIEWS_BUILD) && ln -sfn ../final $(ECO2_VIEWS_BUILD)/final
	@$(MAKE) --no-print-directory views BUILD=$(ECO2_VIEWS_BUILD)

eco2-views-commit:
	@mkdir -p views/eco2
	cp $(addprefix $(ECO2_VIEWS)/$(DESIGN),$(VIEW_CORNERS:%=_%.lib) $(VIEW_MODES:%=_%.sdc)) views/eco2/
	cmp $(ECO2_VIEWS)/$(DESIGN).lef views/$(DESIGN).lef

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
# Release 1.3's picture, drawn from the ECO's DEF, with a dot on each spare that the stage joined, as its
# plan names them.
ECO2_PICTURE := doc/layout_eco2.png
ECO2_USED_SPARES = python3 -c 'import json, sys; plan = json.load(open(sys.argv[1])); \
    print("^(" + "|".join(sorted({gate["spare"] for lane in plan["lanes"].values() for gate in lane["gates"]})) + ")$$")'

.PHONY: eco2-picture
eco2-picture: $(ECO2_DEF)
	$(LAYOUT_PICTURE) --def $(ECO2_DEF) --out $(ECO2_PICTURE) \
	    --mark "$$($(ECO2_USED_SPARES) $(ECO2_PATCH)/plan.json)" --mark-label "spare joined by ECO 2"

# ----------------------------------------------------------------------------
# Sign-off of release 1.4
# ----------------------------------------------------------------------------
.PHONY: signoff-run-eco2 ci-eco2
signoff-run-eco2: eco2-sources eco2-synth eco2-synth-patched
	@$(call signoff_slot,signoff run signoff/$(DESIGN)_eco2.toml -j $(THREADS) $(SIGNOFF_FLAGS))

# The patched design and bench in CI, without a layout
ci-eco2: eco2-sources
	signoff run signoff/$(DESIGN)_eco2.toml -j $(THREADS) --only design,bench --out $(BUILD)/signoff/ci-eco2
	@$(MAKE) --no-print-directory directed-eco2
	@$(MAKE) --no-print-directory directed-eco2-fault

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# Two proofs of the routed netlist: against the patched RTL with free registers from a reset, as release
# 1.3's, and against the patched synthesis with every register paired by name, which decides the planted
# faults at once. The reference synthesis has no spare flops, so the paired proof reads a copy without
# them (scripts/drop_spare_flops.py); they only feed scan inputs, which the scan enable shuts off.
ECO2_EQUIV := $(ECO2)/equiv
ECO2_NETLIST := $(ECO2_FINAL)/$(DESIGN).equiv.v

.PHONY: equiv-eco2 equiv-eco2-paired equiv-eco2-fault

$(ECO2_NETLIST): $(ECO2_FINAL)/$(DESIGN).odb flow/equiv_netlist.tcl
	@export EQUIV_DB=$(ECO2_FINAL)/$(DESIGN).odb EQUIV_NETLIST=$@; \
	    $(call layout,flow/equiv_netlist.tcl,$(ECO2_FINAL)/equiv_netlist.log)

equiv-eco2: $(ECO2_NETLIST) $(ECO2_SYNTH)/$(DESIGN).v
	$(call equivalence,$(ECO2_NETLIST),eco2_equiv,$(ECO2_SNAPSHOT),$(ECO2_SYNTH)/hints)


equiv-eco2-paired: $(ECO2_NETLIST) $(ECO2_SYNTH)/$(DESIGN).v
	$(call paired,$(ECO2_NETLIST),$(realpath $(BUILD))/eco2/paired)

# The first new gate's input taken from the other polarity, inside the patched cone, and release 1.3's
# routed netlist: each must end NOT-EQUIVALENT; no answer fails the step.
ECO2_POLARITY := $(ECO2)/fault_polarity/$(DESIGN).equiv.v

equiv-eco2-polarity: $(ECO2_NETLIST) $(ECO2_SYNTH)/$(DESIGN).v
	$(call paired,$(ECO2_POLARITY),$(realpath $(BUILD))/eco2/paired_polarity)

equiv-eco2-release13: $(ECO2_SYNTH)/$(DESIGN).v
	$(call paired,$(BUILD)/final/$(DESIGN).equiv.v,$(realpath $(BUILD))/eco2/paired_release13)

equiv-eco2-fault: $(ECO2_NETLIST) $(ECO2_SYNTH)/$(DESIGN).v
	@mkdir -p $(dir $(ECO2_POLARITY))
	@python3 flow/eco2.py polarity --plan $(ECO2_PATCH)/plan.json --netlist $(ECO2_NETLIST) --out $(ECO2_POLARITY)
	@test -f $(BUILD)/final/$(DESIGN).equiv.v || $(MAKE) --no-print-directory equiv-final
	@failed=0; for fault in polarity release13; do \
	    if $(MAKE) --no-print-directory equiv-eco2-$$fault > $(ECO2)/fault_$$fault.log 2>&1; then \
	        echo "FAIL equiv-eco2-fault: the $$fault netlist passed"; failed=1; \
	    elif $(call equivalence_refuted,$(ECO2)/paired_$$fault/run.log); then \
	        echo "PASS equiv-eco2-fault: the $$fault netlist is NOT-EQUIVALENT"; \
	        $(call equivalence_first_difference,$(ECO2)/paired_$$fault/run.log); \
	    else \
	        echo "FAIL equiv-eco2-fault: the $$fault netlist ended without a verdict"; tail -3 $(ECO2)/fault_$$fault.log; failed=1; \
	    fi; \
	done; test $$failed -eq 0

# ----------------------------------------------------------------------------
# Masks and spare pool
# ----------------------------------------------------------------------------
MASK_LIST  = $(PYTHON_EXE) scripts/mask_list.py --tech $(KIT)/KLayout/asap7.lyt --threads $(THREADS)
SPARE_POOL = $(ODB_PYTHON) scripts/spare_pool.py --base-def $(FINAL_DEF) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
ECO2_FAULT := $(ECO2)/fault

.PHONY: masks-eco2 masks-eco2-fault masks-eco2-fault-m1 spares-eco2 spares-eco2-fault

masks-eco2: $(ECO2_FINAL)/$(DESIGN).gds
	@$(MASK_LIST) $(BUILD)/final/$(DESIGN).gds $(ECO2_FINAL)/$(DESIGN).gds > $(ECO2)/mask_list.txt 2>&1; \
	    status=$$?; cat $(ECO2)/mask_list.txt; exit $$status

# A copy with one spare cell moved by one site must list a base layer.
masks-eco2-fault: $(ECO2_FINAL)/$(DESIGN).gds
	@rm -rf $(ECO2_FAULT)/moved && mkdir -p $(ECO2_FAULT)/moved
	@python3 scripts/plant_eco_fault.py --def $(ECO2_DEF) --out $(ECO2_FAULT)/moved/$(DESIGN).def --move spare_corner_00_xor
	@$(PYTHON_EXE) flow/merge_gds.py --def $(ECO2_FAULT)/moved/$(DESIGN).def --top $(DESIGN) \
	    --tech $(KIT)/KLayout/asap7.lyt --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(KIT_GDS) \
	    --black-box 'fakeram*' --out $(ECO2_FAULT)/moved/$(DESIGN).gds > $(ECO2_FAULT)/moved/merge.log 2>&1
	@if $(MASK_LIST) $(BUILD)/final/$(DESIGN).gds $(ECO2_FAULT)/moved/$(DESIGN).gds > $(ECO2_FAULT)/moved/mask_list.txt 2>&1; then \
	    echo "FAIL masks-eco2-fault: the moved spare passed"; exit 1; \
	fi; \
	grep -E '^BAD .* base ' $(ECO2_FAULT)/moved/mask_list.txt | head -3 && tail -n 1 $(ECO2_FAULT)/moved/mask_list.txt && \
	    echo "PASS masks-eco2-fault: the moved spare changes base layers"

# A copy of the ECO's GDS with one M1 rectangle added inside the data check macro u_check_b0, where the top
# cell draws no M1, must list M1: with M1 out of the sign-off's held layers, the mask list alone judges it.
ECO2_M1_BOX := 110 10 110.5 10.072

masks-eco2-fault-m1: $(ECO2_FINAL)/$(DESIGN).gds
	@rm -rf $(ECO2_FAULT)/m1 && mkdir -p $(ECO2_FAULT)/m1
	@$(PYTHON_EXE) scripts/plant_gds_shape.py $(ECO2_FINAL)/$(DESIGN).gds --out $(ECO2_FAULT)/m1/$(DESIGN).gds \
	    --layer 19/0 --box $(ECO2_M1_BOX)
	@if $(MASK_LIST) $(BUILD)/final/$(DESIGN).gds $(ECO2_FAULT)/m1/$(DESIGN).gds > $(ECO2_FAULT)/m1/mask_list.txt 2>&1; then \
	    echo "FAIL masks-eco2-fault-m1: the copy with an added M1 shape passed"; exit 1; \
	fi; \
	grep -E '^BAD +M1 ' $(ECO2_FAULT)/m1/mask_list.txt && tail -n 1 $(ECO2_FAULT)/m1/mask_list.txt && \
	    { grep -E '^BAD ' $(ECO2_FAULT)/m1/mask_list.txt | grep -vqE '^BAD +M1 ' \
	        && { echo "FAIL masks-eco2-fault-m1: layers other than M1 listed"; exit 1; } || true; } && \
	    echo "PASS masks-eco2-fault-m1: the added M1 shape is listed, and M1 alone" \
	    || { echo "FAIL masks-eco2-fault-m1: the copy failed for another reason"; tail -3 $(ECO2_FAULT)/m1/mask_list.txt; exit 1; }

spares-eco2: $(ECO2_DEF)
	@$(SPARE_POOL) --eco-def $(ECO2_DEF) > $(ECO2)/spare_pool.txt 2>&1; status=$$?; cat $(ECO2)/spare_pool.txt; \
	    exit $$status

# A copy with one more spare input taken off its tie net must count that spare as used.
spares-eco2-fault: $(ECO2_DEF)
	@rm -rf $(ECO2_FAULT)/rewired && mkdir -p $(ECO2_FAULT)/rewired
	@python3 scripts/plant_eco_fault.py --def $(ECO2_DEF) --out $(ECO2_FAULT)/rewired/$(DESIGN).def \
	    --rewire spare_corner_00_nand0 A _0003_
	@$(SPARE_POOL) --eco-def $(ECO2_FAULT)/rewired/$(DESIGN).def > $(ECO2_FAULT)/rewired/spare_pool.txt 2>&1 || true
	@grep -E '^ *spare_corner_00_nand0 .* A on _0003_' $(ECO2_FAULT)/rewired/spare_pool.txt \
	    && echo "PASS spares-eco2-fault: the rewired spare counts as used" \
	    || { echo "FAIL spares-eco2-fault: the rewired spare is not counted"; tail -5 $(ECO2_FAULT)/rewired/spare_pool.txt; exit 1; }

# ----------------------------------------------------------------------------
# Patched benches
# ----------------------------------------------------------------------------
# The patched directed runs on the patched RTL; then the patched benches on release 1.3's RTL, which
# must fail their new checks, and on a planted RTL without the younger-window-store term (review row
# U1), which must lose the B error.
ECO2_DIRECTED_RUNS := reset3 store_burst write_then_error error_then_write
ECO2_BENCH         := $(addprefix $(ECO2_SRC)/,$(shell sed -n '/^tb/p' tb/l1d_tb.f))

.PHONY: directed-eco2 directed-eco2-fault

# $(call directed_bench,RTL files,bench files,folder,runs)
directed_bench = mkdir -p $(3) && printf '%s\n' $(1) -v $(ALL_CELLS) $(2) > $(3)/sources.f && \
    failed=0; for run in $(4); do \
        $(call simulate,$(3)/sources.f,l1d_tb_directed,1,$(3)/$$run.log,+test=$$run) || failed=1; \
        grep -E '^(FIGURE|BENCH|NOTE)|FAIL$$' $(3)/$$run.log; \
        test "$$(tail -n 1 $(3)/$$run.log)" = "BENCH PASS" || failed=1; \
    done; test $$failed -eq 0

directed-eco2: $(ALL_CELLS) $(ECO2_SRC)/patched
	@$(call directed_bench,$(ECO2_RTL),$(addprefix $(ECO2_SRC)/,$(DIRECTED_BENCH)),$(ECO2)/directed,$(ECO2_DIRECTED_RUNS))

# A planted fault of its own for each new directed run: release 1.3 for the burst and the window run, the
# older-store term left out for error_then_write, and a counter write that lands late for write_then_error.
ECO2_LATE_FAULT := eco/faults/late_counter_write.patch

directed-eco2-fault: $(ALL_CELLS) $(ECO2_SRC)/patched $(ECO2_LATE_FAULT)
	@rm -rf $(ECO2_FAULT)/bench && mkdir -p $(ECO2_FAULT)/bench/planted
	@cp $(ECO2_RTL) $(ECO2_FAULT)/bench/planted/
	@sed -i 's/^\( *assign window_store_pending = \).*/\1window[issue_pointer];/' \
	    $(ECO2_FAULT)/bench/planted/l1d_lane_store_buffer.sv
	@grep -q 'window_store_pending = window\[issue_pointer\];' $(ECO2_FAULT)/bench/planted/l1d_lane_store_buffer.sv
	@failed=0; \
	if ( $(call directed_bench,$(RTL_FILES),$(addprefix $(ECO2_SRC)/,$(DIRECTED_BENCH)),$(ECO2_FAULT)/bench/release13,store_burst) ) \
	        > $(ECO2_FAULT)/bench/release13.txt 2>&1; then \
	    echo "FAIL directed-eco2-fault: the store burst passed on release 1.3"; failed=1; \
	else grep -m1 'BENCH FAIL' $(ECO2_FAULT)/bench/release13.txt; fi; \
	if ( $(call directed_bench,$(addprefix $(ECO2_FAULT)/bench/planted/,$(notdir $(RTL_FILES))),$(addprefix $(ECO2_SRC)/,$(DIRECTED_BENCH)),$(ECO2_FAULT)/bench/planted_runs,error_then_write) ) \
	        > $(ECO2_FAULT)/bench/planted.txt 2>&1; then \
	    echo "FAIL directed-eco2-fault: the lost B error passed"; failed=1; \
	else grep -m2 'FAIL$$' $(ECO2_FAULT)/bench/planted.txt; fi; \
	mkdir -p $(ECO2_FAULT)/bench/late && cp -r $(ECO2_SRC)/rtl $(ECO2_FAULT)/bench/late/ && \
	patch -p1 -s -N --no-backup-if-mismatch -d $(ECO2_FAULT)/bench/late < $(ECO2_LATE_FAULT) || failed=1; \
	if ( $(call directed_bench,$(addprefix $(ECO2_FAULT)/bench/late/,$(RTL_FILES)),$(addprefix $(ECO2_SRC)/,$(DIRECTED_BENCH)),$(ECO2_FAULT)/bench/late_runs,write_then_error) ) \
	        > $(ECO2_FAULT)/bench/late.txt 2>&1; then \
	    echo "FAIL directed-eco2-fault: the late counter write passed write_then_error"; failed=1; \
	else grep -m2 'FAIL$$' $(ECO2_FAULT)/bench/late.txt; fi; \
	mkdir -p $(ECO2_FAULT)/bench/window; printf '%s\n' $(RTL_FILES) -v $(ALL_CELLS) $(ECO2_BENCH) > $(ECO2_FAULT)/bench/window/sources.f; \
	if $(call simulate,$(ECO2_FAULT)/bench/window/sources.f,l1d_tb,1,$(ECO2_FAULT)/bench/window/window.log,+test=window) \
	        && test "$$(tail -n 1 $(ECO2_FAULT)/bench/window/window.log)" = "BENCH PASS"; then \
	    echo "FAIL directed-eco2-fault: the patched window run passed on release 1.3"; failed=1; \
	else grep -m1 'BENCH FAIL' $(ECO2_FAULT)/bench/window/window.log; fi; \
	test $$failed -eq 0 && echo "PASS directed-eco2-fault: release 1.3 fails the store burst and the window run, the planted RTL loses the B error, the late counter write fails write_then_error"

.DEFAULT_GOAL := $(eco2_default_goal)
