# ============================================================================
# tools.mk : synthesis, layout and equivalence tool commands
# ============================================================================

SYNTHESIS   := gatesyn
LAYOUT       = laypnr -exit -no_splash -threads $(THREADS)
EQUIVALENCE := eqcheck

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# A grade may name its threshold plan for synthesis (tools/synth_vt_937.tcl); release 1.3 names none.
SYNTH_VT_PLAN :=

# $(call synthesize,log[,RTL files]) reads the RTL snapshot that the synthesis rule takes, unless other
# sources are given
synthesize = echo "synthesis: tools/synth.tcl, log $(1)" && SYNTH_DIR=$(@D) SDC=$(FUNC_SDC) SYNTH_VT_PLAN="$(SYNTH_VT_PLAN)" \
    RTL_FILES="$(if $(2),$(2),$(RTL_SNAPSHOT))" \
    CELL_LIBS="$$LIBS_SS" \
    $(SYNTHESIS) tools/synth.tcl > $(1) 2>&1 || { tail -20 $(1); exit 1; }

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# $(call layout,script,log)
layout = echo "layout: $(1), log $(2)" && $(LAYOUT) -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }

# $(call route_overflow,log) prints the router's overflow line of each global route in the log. The
# router stops on an edge without free tracks (no overflow at full capacity), and GRT-9010 counts the edges
# over the share of tracks that it is set to use.
route_overflow = if grep -qE '\[(INFO|WARNING|ERROR) GRT-9010\]' $(1); then \
        grep -E '\[(INFO|WARNING|ERROR) GRT-9010\]' $(1) | sed 's/^\[[A-Z]* GRT-9010\] /route: overflow 0 at full capacity; /'; \
    elif grep -q 'LPN-0001\] global_route:' $(1); then \
        echo "route: overflow 0 at full capacity, and no edge over the adjusted capacity in $(1)"; \
    else \
        echo "route: no global route in $(1)"; exit 1; \
    fi

# $(call quiet_between,log,first line,last line) fails on a warning or error that the tool printed
# between the two lines of the log.
quiet_between = sed -n '/$(2)/,/$(3)/p' $(1) | grep -E '^\[(WARNING|ERROR) [A-Z]+-[0-9]+\]' \
    && { echo "warnings between '$(2)' and '$(3)' in $(1)"; exit 1; } || true

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------
# The checker refuses inputs in its working folder and paths through links, so it runs in the real
# build folder with its inputs one level below. The reference leaves out the scan outputs, which the
# RTL ties low, and the netlist drops them too. Synthesis turns register enables into clock gates, which
# the job reads as enables, and an x that the reference findings show in the RTL may take any value.
EQUIV_DIR = $(realpath $(BUILD))/equiv

# $(call equivalence,netlist without scan outputs[,folder,RTL files,synthesis hints]) checks the
# release's RTL unless other sources are given.
define equivalence
	$(eval equiv_dir   := $(if $(2),$(realpath $(BUILD))/$(2),$(EQUIV_DIR)))
	$(eval equiv_rtl   := $(if $(3),$(3),$(RTL_SNAPSHOT)))
	$(eval equiv_hints := $(if $(4),$(4),$(BUILD)/synth/hints))
	@echo "equivalence: $(1) against the RTL in $(dir $(firstword $(equiv_rtl))), in $(equiv_dir)"
	@rm -rf $(equiv_dir) && mkdir -p $(equiv_dir)/in
	@cp $(1) $(equiv_dir)/in/net.v
	@cp -r $(equiv_hints) $(equiv_dir)/in/hints
	@$(SYNTHESIS) ref --top $(DESIGN) $(foreach lib,$(LIBS_SS) $(MACRO_LIBS),--lib $(lib)) \
	    $(foreach port,$(SCAN_OUT),--remove-port $(port)) \
	    --findings $(equiv_dir)/in/ref.findings -o $(equiv_dir)/in/ref.v $(abspath $(equiv_rtl)) \
	    > $(equiv_dir)/ref.log 2>&1 || { tail -20 $(equiv_dir)/ref.log; exit 1; }
	@printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(DESIGN)'" \
	    "verilog_design2_top: '$(DESIGN)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIBS_SS) $(MACRO_LIBS),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(equiv_dir)/in/ref.findings \
	        && echo dont_care || echo free)" \
	    "coarse_cells: true" \
	    "clock: ['clk']" \
	    "reset: {rst_n: 0}" \
	    "reset_cycles: 8" \
	    "constants: {scan_en: 0}" \
	    "clock_gates: as_enables" \
	    "hints: ['in/hints']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 3600" \
	    "report_json: 'equiv.json'" \
	    "log_file: 'equiv.log'" \
	    > $(equiv_dir)/job.yaml
	@cd $(equiv_dir) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -5 run.log; exit $$status
endef

empty :=
space := $(empty) $(empty)
comma := ,

# $(call paired,candidate netlist,folder,reference synthesis) proves a netlist against a synthesis of the
# patched RTL, every register paired by name; the scan outputs leave the reference as they leave the netlist.
define paired
	$(eval paired_golden := $(3))
	@test -n "$(paired_golden)" || { echo "equivalence: no reference synthesis given"; exit 1; }
	@rm -rf $(2) && mkdir -p $(2)/in
	@python3 scripts/drop_spare_flops.py $(1) $(2)/in/net.v
	@sed -e 's/, scan_out);$$/);/' -e 's/^\( *\)output \[15:0\] scan_out;/\1wire [15:0] scan_out;/' \
	    $(paired_golden) > $(2)/in/golden.v
	@grep -q '^ *wire \[15:0\] scan_out;' $(2)/in/golden.v && ! grep -q 'output.*scan_out' $(2)/in/golden.v \
	    || { echo "equivalence: the reference synthesis keeps its scan outputs"; exit 1; }
	@printf '%s\n' \
	    "input_paths: ['in/golden.v', 'in/net.v']" \
	    "verilog_design1_top: '$(DESIGN)'" \
	    "verilog_design2_top: '$(DESIGN)'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(LIBS_SS) $(MACRO_LIBS),'$(lib)'))]" \
	    "registers: paired" \
	    "coarse_cells: true" \
	    "clock: ['clk']" \
	    "constants: {scan_en: 0}" \
	    "clock_gates: as_enables" \
	    "control_rule: off" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 1800" \
	    "report_json: 'equiv.json'" \
	    "log_file: 'equiv.log'" \
	    > $(2)/job.yaml
	@cd $(2) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; tail -3 run.log; exit $$status
endef

# $(call equivalence_refuted,log) and $(call equivalence_first_difference,log) read a run's verdict
equivalence_refuted = grep -q 'Verdict: NOT-EQUIVALENT' $(1)
equivalence_first_difference = grep -m1 -o 'diagnosis: points that differ[^:]*: [^,]*' $(1) || true

# $(call equivalence_verdict,log) prints a run's verdict, and $(call equivalence_differing_point,log) the first
# compared point that differs
equivalence_verdict = grep -m1 -o 'Verdict: [A-Z-]* ([^)]*)' $(1)
equivalence_differing_point = grep -m1 -o 'Found difference for PO: [^ ]*' $(1) || true

# $(call wiring_faults,log) prints the router's count of wiring faults (opens, dead ends, overlaps)
wiring_faults = sed -n 's/.*check_wiring: \([0-9]*\) faults.*/\1/p' $(1)
