# ============================================================================
# owncheck.mk : scan shift, four-state reset and clock tree checks
# ============================================================================

# Targets here must not become the default goal of the Makefile that includes this file.
owncheck_default_goal := $(.DEFAULT_GOAL)

OWN := $(BUILD)/own

include tools/sim.mk

.PHONY: own-checks check-scan-shift check-scan-shift-fault check-scan-shift-spare-fault check-reset4 check-reset4-fault \
        check-clock-zones check-clock-zones-fault check-clock-zones-spare-fault

own-checks: check-scan-shift check-reset4 check-clock-zones

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# The chains are traced in the stitched netlist (placed by default, SCAN_NETLIST=build/final/...
# for the routed one), then every chain shifts four patterns at the shift period in the simulator. The
# kit's combinational models are taken for every threshold class under its own cell names, and the
# scan flops and clock gates come from tests/scan. The trace also writes the places of the spare flops,
# whose outputs the testbench reads bit by bit.
SCAN_NETLIST ?= $(BUILD)/place/$(DESIGN).v
SCAN_CHAIN    = python3 tests/scan/scan_chains.py --pending signoff/pending --config $(CONFIG_NAME)
CELL_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_FILES   := AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020
SEQ_MODELS   := $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
SCAN_SOURCES := tests/scan/l1d_scan_cells.sv $(TB_DIR)/l1d_fault_pkg.sv $(wildcard $(TB_DIR)/models/*.sv) \
                tests/scan/l1d_scan_tb.sv
SCAN_OPTIONS := --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --top-module l1d_scan_tb

# Each threshold class gets a copy under its own cell names, without the sequential tables. The
# four-state run reads every cell, and the tables once, from a single file.
$(OWN)/cells/comb_%.v: $(CELL_FILES:%=$(CELL_MODELS)/asap7sc7p5t_%.v)
	@mkdir -p $(@D)
	cat $^ | sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' | sed '/^primitive/,/^endprimitive/d' > $@

$(OWN)/cells/seq_%.v: $(SEQ_MODELS)
	@mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $< | sed '/^primitive/,/^endprimitive/d' > $@

$(OWN)/cells/asap7_cells.v: $(VT:%=$(OWN)/cells/comb_%.v) $(VT:%=$(OWN)/cells/seq_%.v) $(SEQ_MODELS)
	cat $(filter-out $(SEQ_MODELS),$^) > $@
	awk '/^primitive/ {keep = !($$2 in seen); seen[$$2] = 1} keep; /^endprimitive/ {keep = 0}' $(SEQ_MODELS) >> $@

CELL_LIBRARY := $(VT:%=$(OWN)/cells/comb_%.v)
ALL_CELLS    := $(OWN)/cells/asap7_cells.v

# $(call scan_shift,netlist,folder)
scan_shift = mkdir -p $(2) && \
    $(SIM_VERILATE) $(SCAN_OPTIONS) +incdir+$(2) -Mdir $(2)/obj -o l1d_scan_tb $(CELL_LIBRARY:%=-v %) $(1) \
        $(SCAN_SOURCES) \
        > $(2)/build.log 2>&1 || { tail -20 $(2)/build.log; exit 1; }; \
    $(2)/obj/l1d_scan_tb $$(cat $(2)/plusargs.txt) > $(2)/shift.log 2>&1; status=$$?; \
    grep -E '^(PASS|FAIL|scan chain|scan spares)|Error' $(2)/shift.log; exit $$status

check-scan-shift: $(CELL_LIBRARY)
	@mkdir -p $(OWN)/scan
	$(SCAN_CHAIN) $(SCAN_NETLIST) --plusargs $(OWN)/scan/plusargs.txt --spares $(OWN)/scan/l1d_scan_spares.svh
	@$(call scan_shift,$(SCAN_NETLIST),$(OWN)/scan)

# A flop near the middle of chain 5 takes its own data input on its scan input, which must fail both the
# trace and the shift, on chain 5 alone.
check-scan-shift-fault: $(CELL_LIBRARY)
	@mkdir -p $(OWN)/scan_fault
	rm -f $(OWN)/scan_fault/plusargs.txt $(OWN)/scan_fault/l1d_scan_spares.svh
	$(SCAN_CHAIN) $(SCAN_NETLIST) --break-chain 5 --out $(OWN)/scan_fault/$(DESIGN).v
	! $(SCAN_CHAIN) $(OWN)/scan_fault/$(DESIGN).v --plusargs $(OWN)/scan_fault/plusargs.txt \
	    --spares $(OWN)/scan_fault/l1d_scan_spares.svh > $(OWN)/scan_fault/trace.log
	grep '^FAIL trace chain 5:' $(OWN)/scan_fault/trace.log
	@! ( $(call scan_shift,$(OWN)/scan_fault/$(DESIGN).v,$(OWN)/scan_fault) ) > $(OWN)/scan_fault/report.txt
	@cat $(OWN)/scan_fault/report.txt
	@grep -q '^FAIL scan chain 5:' $(OWN)/scan_fault/report.txt
	@! grep '^FAIL scan chain' $(OWN)/scan_fault/report.txt | grep -v 'chain 5:'
	@$(MAKE) --no-print-directory check-scan-shift-spare-fault

# The first spare flop is looked for one place further down its chain than traced, which must fail that
# chain alone, on the spare flop's bits.
SPARE_FAULT = $(OWN)/scan_spare_fault

check-scan-shift-spare-fault: $(CELL_LIBRARY)
	@mkdir -p $(SPARE_FAULT)
	rm -f $(SPARE_FAULT)/plusargs.txt $(SPARE_FAULT)/l1d_scan_spares.svh
	$(SCAN_CHAIN) $(SCAN_NETLIST) --plusargs $(SPARE_FAULT)/plusargs.txt \
	    --spares $(SPARE_FAULT)/l1d_scan_spares.svh > $(SPARE_FAULT)/trace.log
	sed -i -E "s/^(localparam int SPARE_PLACE \[SPARES\] = '\{)([0-9]+)/\1\2 + 1/" $(SPARE_FAULT)/l1d_scan_spares.svh
	grep -q "SPARE_PLACE .*'{[0-9]* + 1," $(SPARE_FAULT)/l1d_scan_spares.svh
	@! ( $(call scan_shift,$(SCAN_NETLIST),$(SPARE_FAULT)) ) > $(SPARE_FAULT)/report.txt
	@cat $(SPARE_FAULT)/report.txt
	@grep -qE '^FAIL scan chain [0-9]+: spare_[a-z]+_[0-9]+_flop \(flop [0-9]+\) wrong' $(SPARE_FAULT)/report.txt
	@test $$(grep -c '^FAIL scan chain' $(SPARE_FAULT)/report.txt) -eq 1

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
# The SRAM models power up unknown (+sram_unknown), and no control output may be unknown once reset
# has acted. Both the RTL, for its clock gates, and the synthesized netlist read the kit's cell models.
RESET4_NETLIST ?= $(BUILD)/synth/$(DESIGN).v
RESET4_BENCH   := $(TB_DIR)/l1d_fault_pkg.sv $(wildcard $(TB_DIR)/models/*.sv) tests/reset4/l1d_reset4_tb.sv
RESET4_SEED    := 1

# $(call reset4,design files,folder,log name,more options)
reset4 = mkdir -p $(2) && \
    printf '%s\n' $(1) -v $(ALL_CELLS) $(RESET4_BENCH) > $(2)/$(3).f && \
    $(call simulate,$(2)/$(3).f,l1d_reset4_tb,$(RESET4_SEED),$(2)/$(3).log,+sram_unknown $(4)); status=$$?; \
    grep -E '^(cycle|PASS|FAIL)' $(2)/$(3).log | sed 's/^/$(3): /'; test $$status -eq 0 && grep -q '^PASS reset4' $(2)/$(3).log

check-reset4: $(ALL_CELLS)
	@status=0; \
	( $(call reset4,$(RTL_FILES),$(OWN)/reset4,rtl) ) || status=1; \
	( $(call reset4,$(RESET4_NETLIST),$(OWN)/reset4,netlist,$(SIM_NETLIST_OPTIONS)) ) || status=1; \
	exit $$status

# A copy of the response unit without the reset of rsp_valid must fail on that output, which the
# unchanged RTL, run beside it, keeps known.
RESET4_FAULT := $(OWN)/reset4_fault/l1d_lane_response.sv

check-reset4-fault: $(ALL_CELLS)
	@mkdir -p $(OWN)/reset4_fault
	sed '/if (rst) begin/,/end else begin/ s/^ *rsp_valid_q <= 1.b0;$$//' $(RTL_DIR)/l1d_lane_response.sv > $(RESET4_FAULT)
	! cmp -s $(RTL_DIR)/l1d_lane_response.sv $(RESET4_FAULT)
	@-( $(call reset4,$(RTL_FILES),$(OWN)/reset4_fault,clean) ) > $(OWN)/reset4_fault/clean.txt
	@! ( $(call reset4,$(patsubst $(RTL_DIR)/l1d_lane_response.sv,$(RESET4_FAULT),$(RTL_FILES)),$(OWN)/reset4_fault,fault) ) \
	    > $(OWN)/reset4_fault/report.txt
	@cat $(OWN)/reset4_fault/report.txt
	@grep -q '^clean: cycle .*: tag walk done' $(OWN)/reset4_fault/clean.txt
	@! grep 'mst_rsp_valid unknown' $(OWN)/reset4_fault/clean.txt
	@grep -q '^fault: FAIL reset4: mst_rsp_valid unknown' $(OWN)/reset4_fault/report.txt

# ----------------------------------------------------------------------------
# Clock tree by zone
# ----------------------------------------------------------------------------
# The sign-off figures cover the registers of one level only, so the tree is reported here by lane,
# corner logic and SRAM clock pins, at every corner. CLOCK_DB picks the database: the clock tree
# stage's by default, or the final one, which is timed with its extracted SPEF.
CLOCK_DB      ?= $(BUILD)/cts/$(DESIGN).odb
CLOCK_CORNERS := SS TT FF

# $(call clock_report,database,folder)
clock_report = mkdir -p $(2) && status=0; \
    for corner in $(CLOCK_CORNERS); do \
        export CORNER=$$corner CLOCK_DB=$(1); \
        ( $(call layout,scripts/clock_report.tcl,$(2)/clock_$$corner.log) > /dev/null ) || status=1; \
        grep '^clock:' $(2)/clock_$$corner.log; \
    done; exit $$status

check-clock-zones:
	@$(call clock_report,$(CLOCK_DB),$(OWN)/clock)

# One register of the master lane loses its clock in a copy of the tree's DEF, which must fail.
check-clock-zones-fault:
	@mkdir -p $(OWN)/clock_fault
	sed -E '0,/ \( u_master\.[^ ]+ CLK \)/s///' $(BUILD)/cts/$(DESIGN).def > $(OWN)/clock_fault/$(DESIGN).def
	! cmp -s $(BUILD)/cts/$(DESIGN).def $(OWN)/clock_fault/$(DESIGN).def
	@! ( $(call clock_report,$(OWN)/clock_fault/$(DESIGN).def,$(OWN)/clock_fault) ) > $(OWN)/clock_fault/report.txt
	@grep 'FAIL.*sinks without a clock' $(OWN)/clock_fault/report.txt
	@$(MAKE) --no-print-directory check-clock-zones-spare-fault

# The first master spare flop moves from the free tree to the first clock gate's branch, which must fail.
check-clock-zones-spare-fault:
	@mkdir -p $(OWN)/clock_spare_fault
	sed -E -e 's/ \( spare_master_00_flop CLK \)//' -e '0,/\( [^ ]+ GCLK \)/s//& ( spare_master_00_flop CLK )/' \
	    $(BUILD)/cts/$(DESIGN).def > $(OWN)/clock_spare_fault/$(DESIGN).def
	test $$(grep -c '( spare_master_00_flop CLK )' $(OWN)/clock_spare_fault/$(DESIGN).def) -eq 1
	grep -q 'GCLK ) ( spare_master_00_flop CLK )' $(OWN)/clock_spare_fault/$(DESIGN).def
	@! ( $(call clock_report,$(OWN)/clock_spare_fault/$(DESIGN).def,$(OWN)/clock_spare_fault) ) \
	    > $(OWN)/clock_spare_fault/report.txt
	@grep 'spare sinks\|FAIL' $(OWN)/clock_spare_fault/report.txt
	@grep -q 'FAIL.*1 spare flops off the free tree, first spare_master_00_flop below' $(OWN)/clock_spare_fault/report.txt

# ----------------------------------------------------------------------------
# Directed runs
# ----------------------------------------------------------------------------
# The shortest reset at both core ports, idle and in traffic, against the interface's reset table, the
# cost of a window store's hold-off to a burst of plain stores, both counter orders, and the forward-progress
# runs. Sign-off runs the same bench for coverage and mutants only, so its checks and figures are read here.
DIRECTED_BENCH := $(addprefix $(TB_DIR)/,l1d_fault_pkg.sv models/fakeram_256x64.sv models/fakeram7_256x32.sv \
                  models/fakeram7_64x28.sv l1d_tb_pkg.sv l1d_tb_core.sv l1d_tb_axi_slave.sv l1d_tb_directed.sv)
DIRECTED_RUNS   = $(PROGRESS_DIRECTED_RUNS)

# $(call directed,RTL files,folder,runs)
directed = mkdir -p $(2) && printf '%s\n' $(1) -v $(ALL_CELLS) $(DIRECTED_BENCH) > $(2)/sources.f && \
    failed=0; for run in $(3); do \
        $(call simulate,$(2)/sources.f,l1d_tb_directed,1,$(2)/$$run.log,+test=$$run) || failed=1; \
        grep -E '^(FIGURE|BENCH|NOTE)|FAIL$$' $(2)/$$run.log; \
        test "$$(tail -n 1 $(2)/$$run.log)" = "BENCH PASS" || failed=1; \
    done; test $$failed -eq 0

.PHONY: directed-runs directed-runs-fault

directed-runs: $(ALL_CELLS)
	@$(call directed,$(RTL_FILES),$(OWN)/directed,$(DIRECTED_RUNS))

# A checker copy that enters reset one cycle later than the interface states must fail the reset run.
directed-runs-fault: $(ALL_CELLS)
	@mkdir -p $(OWN)/directed_fault/rtl
	@cp $(RTL_FILES) $(OWN)/directed_fault/rtl/
	@sed -i -e 's/^\( *\)logic rst_stage;/&\n\1logic rst_stage_extra;/' \
	    -e 's/^\( *\)rst_checker <= rst_stage;/\1rst_stage_extra <= rst_stage;\n\1rst_checker <= rst_stage_extra;/' \
	    $(OWN)/directed_fault/rtl/l1d_delay.sv
	@grep -q 'rst_checker <= rst_stage_extra' $(OWN)/directed_fault/rtl/l1d_delay.sv
	@if ( $(call directed,$(addprefix $(OWN)/directed_fault/rtl/,$(notdir $(RTL_FILES))),$(OWN)/directed_fault,reset3) ) \
	        > $(OWN)/directed_fault/report.txt 2>&1; then \
	    echo "FAIL directed-runs-fault: the late checker reset passed"; exit 1; \
	fi; \
	grep -m3 'chk_.*FAIL$$' $(OWN)/directed_fault/report.txt && \
	    echo "PASS directed-runs-fault: the late checker reset fails the reset run"

# Release 1.4's RTL must fail each forward-progress run of release 1.7's bench.
PROGRESS_FAULT_RUNS := parked_miss side_order store_behind_fills ar_order install_order scrub_order

.PHONY: directed-progress-fault
directed-progress-fault: $(ALL_CELLS) eco2-sources
	@rm -rf $(OWN)/progress_fault; failed=0; \
	for run in $(PROGRESS_FAULT_RUNS); do \
	    if ( $(call directed,$(ECO2_RTL),$(OWN)/progress_fault,$$run) ) > $(OWN)/progress_fault.$$run.txt 2>&1; then \
	        echo "FAIL directed-progress-fault: $$run passed on release 1.4's RTL"; failed=1; \
	    else \
	        grep -m2 'FAIL$$' $(OWN)/progress_fault.$$run.txt; \
	    fi; \
	done; \
	test $$failed -eq 0 && echo "PASS directed-progress-fault: release 1.4's RTL fails $(PROGRESS_FAULT_RUNS)"

.DEFAULT_GOAL := $(owncheck_default_goal)
