# ============================================================================
# power.mk : routed power of the sustained workload and the virus
# ============================================================================

# Targets here must not become the default goal of the Makefile that includes this file.
power_default_goal := $(.DEFAULT_GOAL)

POWER := $(BUILD)/power

include tools/sim.mk

.PHONY: power-report power-report-fault power-report-spare-fault

# ----------------------------------------------------------------------------
# Gate-level runs
# ----------------------------------------------------------------------------
# Both runs take the routed netlist with the kit's cell models, built by the own checks, and the
# SRAM models. A second top module dumps the cache's nets, so the testbench writes no file of its own.
POWER_NETLIST ?= $(BUILD)/final/$(DESIGN).v
POWER_SEED    := 1
POWER_CELLS   := $(BUILD)/own/cells/asap7_cells.v
POWER_SOURCES := $(RTL_DIR)/l1d_pkg.sv $(POWER_NETLIST) -v $(POWER_CELLS) $(TB_FILES) tests/power/l1d_power_dump.sv

# The bench and the window cut assume release 1.3's clock of 1.25 ns, and another configuration passes its
# own period through these two (mk/grade_checks.mk).
POWER_BENCH_OPTIONS := $(SIM_POWER_OPTIONS)
POWER_WINDOW        := python3 tests/power/vcd_window.py

$(POWER)/sources.f: $(filter-out -v,$(POWER_SOURCES)) $(TB_DIR)/l1d_tb.f
	@mkdir -p $(@D)
	printf '%s\n' $(POWER_SOURCES) > $@

# The full dumps are kept, so that a new window does not rerun the simulator.
.SECONDARY: $(POWER)/workload.dump.vcd $(POWER)/virus.dump.vcd

$(POWER)/%.dump.vcd: $(POWER)/sources.f
	$(call simulate,$<,l1d_tb,$(POWER_SEED),$(POWER)/$*.log,+test=$* +vcd=$@ $(SIM_NETLIST_OPTIONS) \
	    $(POWER_BENCH_OPTIONS)) || { rm -f $@; tail -20 $(POWER)/$*.log; exit 1; }
	grep -E '^(FIGURE|BENCH)' $(POWER)/$*.log

# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------
$(POWER)/%.window.vcd: $(POWER)/%.dump.vcd tests/power/vcd_window.py
	$(POWER_WINDOW) $* $(POWER)/$*.log $< --out $@ --window $(POWER)/$*.window

# The 1,000 back-to-back hits have no run of their own and are cut from the workload run.
$(POWER)/hits.window.vcd: $(POWER)/workload.dump.vcd tests/power/vcd_window.py
	$(POWER_WINDOW) hits $(POWER)/workload.log $< --out $@ --window $(POWER)/hits.window

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# The sign-off run's typical extraction is taken where it exists, the routed layout's otherwise.
POWER_DEF  ?= $(BUILD)/final/$(DESIGN).def
POWER_SPEF ?= $(firstword $(wildcard $(SIGNOFF_DIR)/parasitics/TT.spef) $(BUILD)/final/$(DESIGN).spef)

# The data SRAM's adder is the specification's, in the configuration's limits.
export POWER_LIMITS := $(SIGNOFF_CONFIG:.toml=.limits.toml)

# One session a window on one thread, so that `make -j 3` reads the three windows side by side.
$(POWER)/%.power: THREADS := 1
$(POWER)/%.power: $(POWER)/%.window.vcd tests/power/power_report.tcl $(FUNC_SDC) $(POWER_LIMITS)
	@test -f $(POWER_SPEF) || { echo "FAIL power: no parasitics $(POWER_SPEF)"; exit 1; }
	@export POWER_DEF=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_DIR=$(POWER) POWER_RUN=$*; \
	$(call layout,tests/power/power_report.tcl,$(POWER)/$*.report.log)

power-report: $(POWER)/workload.power $(POWER)/virus.power $(POWER)/hits.power
	@{ printf '%-10s %-13s %9s %9s %9s %9s %9s\n' run "window ns" "total mW" internal switching leakage macros; \
	   cat $^; } > $(POWER)/report.txt
	@awk '$$1 == "workload" {workload = $$3} $$1 == "virus" {virus = $$3} $$1 == "hits" {hits = $$3} \
	    END {if (workload > 0 && virus > 0 && hits > 0) \
	             printf "ratio virus/workload %.3f\nratio hits/virus %.3f\n", virus / workload, hits / virus; \
	         else exit 1}' \
	    $^ >> $(POWER)/report.txt
	@cat $(^:.power=.spares) >> $(POWER)/report.txt
	@cat $(POWER)/report.txt

# A virus log without its start figure, or a workload log without the hits' end figure, must stop
# the report.
power-report-fault:
	@mkdir -p $(POWER)/fault
	grep -v '^FIGURE virus_start_ns' $(POWER)/virus.log > $(POWER)/fault/virus.log
	! $(POWER_WINDOW) virus $(POWER)/fault/virus.log $(POWER)/virus.dump.vcd \
	    --out $(POWER)/fault/virus.window.vcd --window $(POWER)/fault/virus.window 2> $(POWER)/fault/report.txt
	grep 'FAIL power window: virus run printed no virus_start_ns' $(POWER)/fault/report.txt
	grep -v '^FIGURE hits_end_ns' $(POWER)/workload.log > $(POWER)/fault/workload.log
	! $(POWER_WINDOW) hits $(POWER)/fault/workload.log $(POWER)/workload.dump.vcd \
	    --out $(POWER)/fault/hits.window.vcd --window $(POWER)/fault/hits.window 2> $(POWER)/fault/hits.txt
	grep 'FAIL power window: hits run printed no hits_end_ns' $(POWER)/fault/hits.txt
	@$(MAKE) --no-print-directory power-report-spare-fault

# A copy of the layout whose spare cells lost their names must stop the report.
power-report-spare-fault:
	@mkdir -p $(POWER)/fault
	sed 's/spare_/spore_/g' $(POWER_DEF) > $(POWER)/fault/no_spares.def
	! grep -q spare_ $(POWER)/fault/no_spares.def
	@! ( export POWER_DEF=$(POWER)/fault/no_spares.def POWER_SPEF=$(POWER_SPEF) POWER_DIR=$(POWER)/fault POWER_RUN=spares; \
	    $(call layout,tests/power/power_report.tcl,$(POWER)/fault/spares.log) ) > /dev/null
	grep 'FAIL power: no spare cells' $(POWER)/fault/spares.log

.DEFAULT_GOAL := $(power_default_goal)
